# Failing input for flow/parasitics.tcl
# The routed database is read, and read_spef is replaced by a command that
# reads nothing, as when the timer gets none of the extracted wires. The
# proc must then stop with exit code 1 and its message.
set corners {slow}
source flow/setup.tcl
source flow/parasitics.tcl
read_db $::env(PARASITICS_DB)
read_sdc constraints/func.sdc
rename read_spef read_spef_unused
proc read_spef {args} {}
file mkdir build/parasitics_bad
read_routed_parasitics build/parasitics_bad/bad.spef "parasitics bad"
puts "parasitics bad: the check passed a timer without wires"
exit 0

# Pistoia-HA hold repair
# The fast corner is loaded alone, as for setup, so that forwarded and divided
# clocks keep one corner's latency. Two sessions, one for each mode:
#   HOLD_MODE=func   4_2_setup.odb to 4_3_hold.odb
#   HOLD_MODE=shift  4_3_hold.odb to 4_cts.odb
# Shift mode has hold paths of its own: with test_mode high the reset pins
# are tester inputs timed against core_clk and reach the lane reset
# synchronizers' first stages, and core_clk drives half_clk through the test
# leg. Repaired in func alone, they missed hold by up to 26.3 ps at FF in the
# sign-off run of run 22bcb021ba5c (flow of 55d8fde).
set mode $::env(HOLD_MODE)
set steps {
    func {4_2_setup 4_3_hold}
    shift {4_3_hold 4_cts}
}
if {![dict exists $steps $mode]} {
    puts "hold: HOLD_MODE must be func or shift, not $mode"
    exit 1
}
lassign [dict get $steps $mode] input output
set corners {fast}
source flow/stage.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# Repair hold with a margin
# In func, scan_en is left free, so that the chains' short flop-to-flop paths
# get hold repair too. Sign-off holds it by case analysis in each mode.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
puts "hold: $mode at the fast corner, before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
puts "hold: $mode at the fast corner, after repair"
report_worst_slack -min -digits 1

# Legalize and connect the new buffers
detailed_placement
check_placement -verbose
global_connect
write_db $build/results/$output.odb

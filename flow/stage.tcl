# Pistoia-HA: open a stage's database in one mode
# The caller sets input (a database in the results folder, without .odb) and
# mode (func or shift), and corners where it wants other than the slow one.
source flow/setup.tcl
read_db $build/results/$input.odb
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]

# Read the constraints once the session has its wire estimate
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Read before any wire, the register is
# chosen on pin loads alone: on the tenth run's routed block at FF the host
# request outputs then missed hold by up to 10.5 ps, and with the constraints
# read after the wires, as sign-off reads them, none did and scan_in[3]
# missed by 7.6 ps instead (runs/2026-12-23-tenth-run.rst). The caller reads
# them after its estimate_parasitics.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc constraints/$::mode.sdc
}

# Pistoia-HA detailed routing
# A session of its own, so that a run can start again from the global routes.
source flow/setup.tcl
set_thread_count $route_threads
read_db $build/results/5_1_grt_shift.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Route in detail on the global routes' layers, for timing only
# The router stops after route_timing_iterations, with the markers of that
# iteration left in the report. These wires serve the ECO's extracted timing
# and nothing ships with them: the ECO's route stage routes every net again to
# the end and checks antennas on those wires.
set_routing_layers -signal $route_bottom-[lindex $signal_layers 1] -clock [lindex $clock_layers 0]-[lindex $clock_layers 1]
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -droute_end_iter $route_timing_iterations \
    -verbose 1

write_db $build/results/5_route.odb

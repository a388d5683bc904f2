# Pistoia-HA routing
source flow/setup.tcl
read_db $build/results/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]

# Route signals on M2 to M7 and clocks on M4 to M7, M8 and M9 carry power
set_routing_layers -signal $route_bottom-[lindex $signal_layers 1] -clock [lindex $clock_layers 0]-[lindex $clock_layers 1]
set_global_routing_layer_adjustment $route_bottom-[lindex $signal_layers 1] $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repair slew and load with margins ahead of global routing
# The margins cover the extracted wires, which load more than any estimate
# (settings.tcl). Repair inside the incremental global route below reroutes
# the whole grid for each new buffer, which took a trial past 45 minutes
# with these margins, so only the remaining violations are left for it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
check_placement -verbose
global_connect

# Route globally and stop on overflow
global_route -congestion_report_file $build/reports/5_congestion.rpt -verbose

# Time the global routes at the slow corner
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1

# Repair slew, load and setup on the global routes
# Placement estimates miss the detours around the macros. Nets that cross
# the gap between the data pairs came out up to 46 fF, with 600 ps edges.
global_route -start_incremental
repair_design
# Every violating endpoint, more passes and the last sizing pass: with the
# worst endpoint alone, three passes and no last gasp, the tree database of
# 2801c63, routed with the adjustments of settings.tcl, ended at -33.2 ps
# here, and with these at -9.7 ps. The full run of 55d8fde, whose denser
# grid changed the routes, ended at -52.4 ps with the old settings.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns -max_passes $route_repair_passes
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1

# Repair setup again on the routes that the first round left
# In the fourth full run the first round ended at +14.7 ps on its own
# estimate, and after legalizing (cells moved up to 16.7 um) and routing its
# changes the response data into the fill buffers read -26.3 ps. A second
# round on those routes, tried on that run's tree database, ended at no
# negative slack with 8 buffers and 2 cells resized. Each round starts from
# the routes it is timed on.
for {set round 1} {$round <= $route_repair_rounds && [worst_slack -max] < 0} {incr round} {
    puts "route: setup repair round $round from [format %.1f [worst_slack -max]] ps"
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns -max_passes $route_repair_passes
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    report_tns -digits 1
    report_wns -digits 1
}

# Check antennas on the global routes
check_antennas -report_file $build/reports/5_antenna_global.txt
write_db $build/results/5_1_grt.odb

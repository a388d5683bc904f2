# Pistoia-HA engineering change on the routed block
# Three sessions, each with one corner and one mode loaded, as for the tree
# and hold stages:
#   ECO_STEP=setup  slow corner, func: slew, load and setup repair, from
#                   5_route.odb to 5_2_eco_setup.odb
#   ECO_STEP=hold   fast corner, func: hold repair, scan_en free, to
#                   5_3_eco_hold.odb
#   ECO_STEP=shift  fast corner, shift: hold repair of the shift mode's own
#                   clocking and port budgets, to 5_4_eco.odb
# Each session times the extracted wires, changes cells, legalizes only the
# changed cells, strips the wires of the nets whose pins changed or moved and
# routes them again on the old global routes. A session with nothing to
# change passes its database on. One that would change more than
# $eco_max_cells cells passes it on unchanged too and says so: in trials on
# the routed database of run 22bcb021ba5c, 1,947 and 204 new or resized cells
# took the detailed router's first iteration past 42 and 40 GB, and both were
# stopped. Such repairs belong in the stages before routing.
set step $::env(ECO_STEP)
set steps {
    setup {slow func 5_route 5_2_eco_setup}
    hold {fast func 5_2_eco_setup 5_3_eco_hold}
    shift {fast shift 5_3_eco_hold 5_4_eco}
}
if {![dict exists $steps $step]} {
    puts "eco: ECO_STEP must be setup, hold or shift, not $step"
    exit 1
}
lassign [dict get $steps $step] corner mode input output
set corners [list $corner]
source flow/setup.tcl
# With no cells allowed to change, the stage passes the database on at once:
# its timing before the change is what the sign-off reports anyway, and
# extracting and timing three sessions would only add to the run.
if {$eco_max_cells == 0} {
    puts "eco: SKIPPED, eco_max_cells is 0; $input.odb passed on unchanged and untimed"
    file copy -force $build/results/$input.odb $build/results/$output.odb
    exit
}
source flow/parasitics.tcl
read_db $build/results/$input.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]

# Time the routed wires
read_routed_parasitics $build/results/${output}_input.spef "eco $step"
file delete $build/results/${output}_input.spef
puts "eco: $step at the $corner corner in $mode, before the change"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Record every cell's master, place and status
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Keep the global routes, so that only changed nets are routed again
set_routing_layers -signal $route_bottom-[lindex $signal_layers 1] -clock [lindex $clock_layers 0]-[lindex $clock_layers 1]
set_global_routing_layer_adjustment $route_bottom-[lindex $signal_layers 1] $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Nets whose connections change by hand
set touched_nets {}

if {$step eq "setup"} {
    # Repair slew and load on the routed wires, then setup
    # The margins cover the new wires, timed as pin loads until they are
    # routed.
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $setup_repair_passes -skip_last_gasp
} elseif {$step eq "hold"} {
    # Repair hold with a margin, the scan shift paths included, as the hold
    # stage does: scan_en is left free so that shift paths are repaired too.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
} else {
    # Repair hold in shift, where core_clk drives half_clk through the test
    # leg and scan_out is strobed on each chain's clock
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
}

# Find the new, resized and removed cells
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } else {
        lappend kept $inst
    }
}
set removed [expr {[dict size $before] - [llength $kept]}]
puts "eco: [llength $changed] cells new or resized, $removed removed or resized"
if {![llength $changed] && !$removed} {
    puts "eco: nothing to change, $input.odb passed on"
    file copy -force $build/results/$input.odb $build/results/$output.odb
    exit
}
if {[llength $changed] > $eco_max_cells} {
    puts "eco: SKIPPED, [llength $changed] cells would change, more than $eco_max_cells; $input.odb passed on unchanged"
    file copy -force $build/results/$input.odb $build/results/$output.odb
    exit
}

# Legalize the changed cells alone
foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
check_placement -verbose
foreach inst $kept {
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
        puts "eco: kept cell [$inst getName] moved"
        exit 1
    }
}
global_connect

# Strip the wires of every net on a changed cell
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched_nets} {
            lappend touched_nets $net
        }
    }
}
set stripped 0
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "eco: [llength $touched_nets] nets touched, $stripped wires stripped"
global_route -end_incremental -congestion_report_file $build/reports/${output}_congestion.rpt

# Route the stripped nets in detail
set_thread_count $route_threads
detailed_route \
    -output_drc $build/reports/${output}_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
check_antennas -report_file $build/reports/${output}_antenna.txt

# Time the result
read_routed_parasitics $build/results/${output}.spef "eco $step"
file delete $build/results/${output}.spef
puts "eco: $step at the $corner corner in $mode, after the change"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
write_db $build/results/$output.odb

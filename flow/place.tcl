# Pistoia-HA placement
source flow/setup.tcl
read_db $build/results/2_floorplan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]

# Check that the constraints time every endpoint but the forwarded clock pins
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set untimed {}
foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string trim $line]
    if {$name eq "" || $name in $clock_sources || [regexp {^Warning: There are \d+ unconstrained endpoints.$} $name]} continue
    lappend untimed $name
}
if {[llength $untimed]} {
    puts [join $untimed "\n"]
    error "place: the constraints leave paths untimed"
}

# Replace synthesis buffer trees, which the placer rebuilds with wire lengths
remove_buffers

# Split the tie cells' fanout
set tag [dict get $vt_tags [lindex $vt_list 0]]
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_$tag/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_$tag/H]

# Buffer the ports
buffer_ports -inputs -outputs

# Fix the lane pin cells under their pins
source flow/lanes.tcl

# Place globally, timing-driven at the core period
# Net weights are set once, at half overflow: a second timing-driven round
# aborts in the resizer's rebuffering (OpenSTA requiredsSave index fault).
global_placement -timing_driven -routability_driven -density $place_density -timing_driven_net_reweight_overflow {0.5}

# Free the lane pin cells again, so that resizing and legalization can move them a little
foreach inst $lane_cells {
    $inst setPlacementStatus PLACED
}

# Stitch the scan chains by location
source flow/stitch.tcl

# Build the scan enable tree by location
source flow/scan_enable.tcl

# Read the constraints again, so that each scan port takes the clock of its chain
# Read before stitching, the scan ports reach no flop and take core_clk, and a
# scan input into a falling-edge rx_fclk0 flop then read -1,066 ps across clocks.
read_sdc constraints/func.sdc

# Repair slew, capacitance and fanout
# The fanout limit makes repair build trees for the reset and enable nets.
# Slew repair alone strings buffers along such a net, 37 deep on the core reset.
# scan_en and test_mode are left free here, or repair would take them for
# constants and leave the scan enable's 24,000 loads on one net.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# Legalize
detailed_placement

# Repair the worst setup paths with functional case analysis
# Without it, placed slack judges the netlist's first cell sizes, and a register
# left to drive a long net moved the worst path by 200 ps between placements.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -repair_tns $place_repair_tns -max_passes $setup_repair_passes -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells and check both supplies
global_connect
source flow/supply_check.tcl
check_supply_pins place
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/results/3_place.odb
write_def $build/results/3_place.def

# Pistoia-HA threshold-voltage change on the routed block
# The ECO stage (eco.tcl) repairs setup on the wires that its own full
# detailed route then replaces, so its result can miss again: in the ninth
# full run setup read -20.3 ps at SS before it, and -8.0 ps on the wires of
# its route. This stage swaps cells on the paths that still miss to their
# SLVT twin. ASAP7's LVT, RVT and SLVT cells of one name have the same size,
# pins and metal and differ only in their threshold implant layer, so a swap
# needs no legalization and no routing, and the wires stay as routed.
# Hold goes the other way: the combinational cells of each path under the
# hold margin at FF go to their RVT twin, and those of paths from input
# ports under a wider margin. In the ninth run sign-off read -0.6 ps at FF
# on scan_in[4] into g_rx[3].u_fifo.data_beat_out[41]/SI, which the flow's
# FF session timed at +75.9 ps: the two count its input budget from
# reference registers 40.9 ps apart at FF, which neither margin covers.
#   VT_STEP=setup   slow corner, func: from 5_4_eco_drc.odb to 5_5_eco_vt_setup.odb
#   VT_STEP=hold    fast corner, func, then VT_MODE=shift: to 5_5_eco_vt.odb
#   VT_STEP=report  one corner and mode (VT_CORNER, VT_MODE) timed on the
#                   extracted wires of the result
set step $::env(VT_STEP)
set steps {
    setup {slow func 5_4_eco_drc 5_5_eco_vt_setup}
    hold_func {fast func 5_5_eco_vt_setup 5_5_eco_vt_hold}
    hold_shift {fast shift 5_5_eco_vt_hold 5_5_eco_vt}
}
if {$step eq "report"} {
    set steps [list report [list $::env(VT_CORNER) $::env(VT_MODE) 5_5_eco_vt {}]]
} elseif {$step eq "hold"} {
    set step hold_$::env(VT_MODE)
}
if {![dict exists $steps $step]} {
    puts "eco vt: VT_STEP must be setup, hold or report, not $step"
    exit 1
}
lassign [dict get $steps $step] corner mode input output
set corners [list $corner]
source flow/setup.tcl
source flow/parasitics.tcl
read_db $build/results/$input.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
read_routed_parasitics $build/results/5_5_eco_vt_${step}_${mode}_$corner.spef "eco vt"
file delete $build/results/5_5_eco_vt_${step}_${mode}_$corner.spef
# The constraints come after the wires, as in eco.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {$step eq "report"} {
    puts "eco vt: result at the $corner corner in $mode"
    foreach delay {max min} {
        report_worst_slack -$delay -digits 1
        report_tns -$delay -digits 1
    }
    report_check_types -max_slew -max_capacitance -violators
    file mkdir $build/reports
    close [open $build/reports/5_5_eco_vt_report_${mode}_$corner.done w]
    exit
}

set delay [expr {$step eq "setup" ? "max" : "min"}]
set margin [expr {$step eq "setup" ? $vt_eco_margin : $vt_eco_hold_margin}]
set flavor [expr {$step eq "setup" ? "SL" : "R"}]
puts "eco vt: $step at the $corner corner in $mode, before the swap"
report_worst_slack -$delay -digits 1
report_tns -$delay -digits 1

# Return a cell's twin of another threshold flavor, or NULL
proc vt_twin {inst flavor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base from] || $from eq $flavor} {
        return NULL
    }
    return [[ord::get_db] findMaster $base$flavor]
}

# Return 1 if a cell belongs to a clock tree
proc on_clock {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Swap the cells of every path under the margin, pass by pass, until none is
# left or no cell on them can change. Hold swaps leave registers alone, whose
# slower clock-to-output would cost the paths they start.
set swaps [dict create]
set swapped 0
for {set pass 1} {$pass <= $vt_eco_passes} {incr pass} {
    # Each search frees the paths of the one before, so each list is used
    # up before the next search; input ports take the wider hold margin.
    set searches [list [list -slack_max $margin]]
    if {$delay eq "min"} {
        lappend searches [list -from [all_inputs] -slack_max $vt_eco_port_hold_margin]
    }
    set endpoints 0
    set changed 0
    foreach search $searches {
        set paths [find_timing_paths -path_delay $delay -group_path_count $vt_eco_paths -endpoint_path_count 1 {*}$search]
        incr endpoints [llength $paths]
        set cells {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
                if {$inst ni $cells} {
                    lappend cells $inst
                }
            }
        }
        # Swap once the paths are read, since a swap changes the timing
        foreach inst $cells {
            if {[[$inst getMaster] isBlock] || [on_clock $inst]} continue
            if {$delay eq "min" && [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
            if {$delay eq "min" && [odb::dbBoolProperty_find $inst vt_slew] ne "NULL"} continue
            set twin [vt_twin $inst $flavor]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            dict set swaps [$inst getName] [list [$twin getName] 0]
            incr changed
        }
    }
    if {!$endpoints} {
        break
    }
    incr swapped $changed
    puts "eco vt: pass $pass, $endpoints endpoints under the margin, $changed cells swapped"
    if {!$changed || $swapped > $vt_eco_max_cells} {
        break
    }
}
if {$swapped > $vt_eco_max_cells} {
    puts "eco vt: $swapped cells swapped, more than $vt_eco_max_cells"
    exit 1
}
puts "eco vt: $swapped cells swapped to their ${flavor}VT twin"
report_worst_slack -$delay -digits 1
report_tns -$delay -digits 1

# Drivers of slow edges at SS go to their SLVT twin
# The ECO's repair of slew is timed on the wires that its route then replaces:
# on the eleventh run's ECO route, 27 load pins of two fanout buffers' nets
# read up to 334 ps at SS against the cells' 320 ps limit. The driver of each
# net with a pin over the target, and each driver whose own output is over it,
# takes its SLVT twin, whose metal is the same and whose drive is stronger.
# The cells are marked, and the hold steps leave them alone.
if {$step eq "setup"} {
    set drivers {}
    set slow_pins 0
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $vt_slew_target} continue
        incr slow_pins
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        }
        foreach d $driver {
            if {[catch {sta::sta_to_db_inst [$d instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
            if {$inst ni $drivers} {
                lappend drivers $inst
            }
        }
    }
    set slew_swapped 0
    foreach inst $drivers {
        if {[[$inst getMaster] isBlock] || [on_clock $inst]} continue
        set twin [vt_twin $inst SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr slew_swapped
        }
        dict set swaps [$inst getName] [list [[$inst getMaster] getName] 1]
    }
    puts "eco vt: $slow_pins pins over $vt_slew_target ps at SS, [llength $drivers] drivers, $slew_swapped swapped to their SLVT twin"
    puts "eco vt: [sta::max_slew_violation_count] pins over their slew limit after the swap"
    report_worst_slack -max -digits 1
}

# Write the swaps into a fresh copy of the input database
# This session ran extract_parasitics, which drops the detailed router's
# patches from its database: the twelfth run's Vt stage wrote its database
# here, and sign-off's drc read 22,447 V1 enclosures on M2 and 19 shapes
# missing from the GDS. eco_vt_apply.tcl writes the output instead.
set list_file $build/results/${output}_swaps.txt
set sink [open $list_file w]
dict for {name entry} $swaps {
    puts $sink [list $name {*}$entry]
}
close $sink
set ::env(VT_INPUT) $input
set ::env(VT_OUTPUT) $output
set ::env(VT_SWAPS) $list_file
if {[catch {exec openroad -exit -no_init flow/eco_vt_apply.tcl 2>@1} result]} {
    puts $result
    puts "eco vt: the session that writes $output.odb failed"
    exit 1
}
puts [lindex [split [string trim $result] "\n"] end]
if {![regexp "eco vt apply: [dict size $swaps] cells written" $result]} {
    puts "eco vt: $output.odb was not written with the [dict size $swaps] swapped cells"
    exit 1
}

# Scan chain stitching
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[dict get $vt_tags [lindex $vt_list 0]]]

# Return the driver of a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return a flop's clock source and active edge
# The trace runs back through clock gates, buffers and inverters to a clock
# port or to the half_clk mux output.
proc clock_of {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[$net getName] eq "u_clock_reset.half_clk"} {
            return [list half_clk $edge]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $edge]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan: no clock source for [$inst getName]"
        }
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            ICG* {set net [[[$driver getInst] findITerm CLK] getNet]}
            BUF* {set net [[[$driver getInst] findITerm A] getNet]}
            INV* {
                set net [[[$driver getInst] findITerm A] getNet]
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            default {error "scan: clock of [$inst getName] passes [$master getName]"}
        }
    }
}

# Return the flop whose D a synchronizer's first stage feeds, through inverters and buffers
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "D"} {
                return $load
            }
            if {[regexp {^(INV|BUF)} $name]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    error "scan: synchronizer stage [$inst getName] feeds no flop"
}

# Sort the scan flops by clock source and edge
set domains [dict create]
set second_stages [dict create]
set first_stages {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [clock_of $inst] source edge
    dict lappend domains $source [list $inst $edge]
    incr flop_count
    if {[string match *first_stage* [$inst getName]]} {
        set second [next_stage $inst]
        dict set second_stages $second $inst
        lappend first_stages [list $inst $second]
    }
}
set pairs [dict create]
foreach pair $first_stages {
    dict set pairs [lindex $pair 0] [lindex $pair 1]
}

# Give each further chain to the domain with the longest chains
set shares [dict create]
dict for {source members} $domains {
    dict set shares $source 1
}
for {set chain [dict size $domains]} {$chain < $scan_chains} {incr chain} {
    set best ""
    dict for {source members} $domains {
        set length [expr {[llength $members] / double([dict get $shares $source])}]
        if {$best eq "" || $length > $best_length} {
            set best $source
            set best_length $length
        }
    }
    dict incr shares $best
}

# Return units in serpentine order over bands of the given height
# A synchronizer's second stage rides behind its first stage, so no chain ends
# on a first stage and each first stage feeds only its own second stage.
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        set box [[lindex $unit 0] getBBox]
        set row [expr {int([$box yMin] / $band)}]
        set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
        lappend keyed [list $row $x $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $keyed] {
        lappend ordered $entry
    }
    set result {}
    foreach entry [lsort -integer -index 0 $ordered] {
        lappend result [lindex $entry 2]
    }
    return $result
}

# Cut each domain into chains by location
# Falling-edge flops open the domain's first chain. Each of them then hands
# its bit on half a cycle later to a rising-edge flop, so no lockup latch is needed.
set band [expr {round($scan_band * $dbu)}]
set chains {}
foreach source [lsort [dict keys $domains]] {
    set falling {}
    set rising {}
    foreach member [dict get $domains $source] {
        lassign $member inst edge
        if {[dict exists $second_stages $inst]} continue
        set unit [list $inst]
        if {[dict exists $pairs $inst]} {
            lappend unit [dict get $pairs $inst]
        }
        if {$edge eq "fall"} {
            lappend falling $unit
        } else {
            lappend rising $unit
        }
    }
    set count [dict get $shares $source]
    set total [llength [dict get $domains $source]]

    # Slice the rising flops west to east into equal chains
    set keyed {}
    foreach unit $rising {
        lappend keyed [list [[[lindex $unit 0] getBBox] xMin] $unit]
    }
    set rising {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend rising [lindex $entry 1]
    }
    set falling_flops 0
    foreach unit $falling {
        incr falling_flops [llength $unit]
    }
    set start 0
    set filled $falling_flops
    for {set chain 0} {$chain < $count} {incr chain} {
        set target [expr {round(($chain + 1) * $total / double($count))}]
        set slice {}
        while {$start < [llength $rising] && ($filled < $target || $chain == $count - 1)} {
            set unit [lindex $rising $start]
            lappend slice $unit
            incr filled [llength $unit]
            incr start
        }
        set units [serpentine $slice $band]
        if {$chain == 0} {
            set units [concat [serpentine $falling $band] $units]
        }

        # Put the half_clk divider second in its chain, if it holds it
        # The clock stage hangs the divider on the core_clk pin, ahead of
        # every other core_clk flop. At either end of a chain it would be a
        # port register, which may stand at most 5% of the period from the
        # clock's mean arrival: as the last flop it stood 235 ps off in the
        # sign-off run of run 22bcb021ba5c. Inside the chain the flop behind
        # it needs a hold delay, which the hold stage gives.
        set divider {}
        foreach unit $units {
            if {[string match u_clock_reset.divider* [[lindex $unit 0] getName]]} {
                set divider $unit
            }
        }
        if {[llength $divider] && [llength $units] > 2} {
            set units [lsearch -all -inline -not -exact $units $divider]
            set units [linsert $units 1 $divider]
        }
        set flops {}
        foreach unit $units {
            lappend flops {*}$unit
        }
        lappend chains [list $source [expr {$chain == 0 ? $falling_flops : 0}] $flops]
    }
}
if {[llength $chains] != $scan_chains} {
    error "scan: [llength $chains] chains for $scan_chains port pairs"
}

# Return a port's pin location, moved inside the core
proc port_location {name} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    return [list $x $y]
}

# Stitch each chain from its scan_in buffer to its scan_out buffer
set report [open $build/reports/scan_chains.txt w]
puts $report "chain clock falling length first last"
set index 0
foreach chain $chains {
    lassign $chain source falling flops

    # Buffer scan_in onto the first flop's scan input
    set in_port [$block findBTerm scan_in\[$index\]]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    $in_buffer setLocation {*}[port_location scan_in\[$index\]]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block scan_chain_${index}_in]
    [$in_buffer findITerm Y] connect $previous

    # Chain each flop's scan input to the previous output
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Replace the tie on scan_out with a buffer from the last flop
    set out_net [[$block findBTerm scan_out\[$index\]] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan: scan_out\[$index\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    $out_buffer setLocation {*}[port_location scan_out\[$index\]]
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    puts $report [format "%d %s %d %d %s %s" $index $source $falling [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan: chain %d on %s, %d flops, %d falling-edge" $index $source [llength $flops] $falling]
    incr index
}
close $report
puts "scan: stitched $flop_count flops into $index chains"

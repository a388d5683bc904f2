# Scan chain order by clock leaf
# Stitching at placement orders each chain by location alone, so neighbouring
# flops often hang on different leaves of the tree, and every such shift path
# needs hold buffers. Once the tree is built, each chain keeps its flops but
# visits them leaf by leaf.
set block [ord::get_db_block]

# Return the scan flop whose SI a net drives, or the scan_out buffer
# Placement may have put repair buffers on the way, which are passed through.
proc scan_successor {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
                    return $inst
                }
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "restitch: net [$net getName] ends no chain"
}

# Remove buffers left without loads, and their nets
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    return $removed
}

# Return the item of a list nearest to a point, with its index
proc nearest {items x y} {
    set best -1
    set index 0
    foreach item $items {
        lassign $item unit item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Order located items greedily, each next to the one before
proc greedy_order {items x y} {
    set ordered {}
    while {[llength $items]} {
        set index [nearest $items $x $y]
        set item [lindex $items $index]
        set items [lreplace $items $index $index]
        lappend ordered $item
        lassign $item unit x y
    }
    return $ordered
}

set report [open $build/reports/scan_chains_tree.txt w]
puts $report "chain length leaves_before leaves_after"
for {set index 0} {$index < $scan_chains} {incr index} {

    # Trace the chain from its scan_in buffer
    set in_buffer [$block findInst scan_in_buffer_$index]
    set out_buffer [$block findInst scan_out_buffer_$index]
    set net [[$in_buffer findITerm Y] getNet]
    set flops {}
    while {1} {
        set inst [scan_successor $net]
        if {$inst eq $out_buffer} break
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }

    # Group the flops into units that must stay together
    # Falling-edge flops keep the head of the chain, a synchronizer's second
    # stage stays behind its first, and the half_clk divider goes second, as
    # in flow/stitch.tcl, so that it ends no chain.
    set head {}
    set divider {}
    set units {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set inst [lindex $flops $position]
        set unit [list $inst]
        if {[string match *first_stage* [$inst getName]]} {
            incr position
            lappend unit [lindex $flops $position]
        }
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend head $unit
        } elseif {[string match u_clock_reset.divider* [$inst getName]]} {
            set divider $unit
        } else {
            lappend units $unit
        }
    }

    # Collect the units by the leaf net that clocks them
    set leaves [dict create]
    set leaves_before 0
    set previous_leaf ""
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        if {$leaf ne $previous_leaf} {
            incr leaves_before
            set previous_leaf $leaf
        }
        set box [[lindex $unit 0] getBBox]
        dict lappend leaves $leaf [list $unit [$box xMin] [$box yMin]]
    }

    # Visit the leaves nearest first, and each leaf's units nearest first
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend groups [list $members [expr {$x / $count}] [expr {$y / $count}]]
    }
    set start [[$in_buffer getBBox] xMin]
    set start_y [[$in_buffer getBBox] yMin]
    if {[llength $head]} {
        set box [[lindex $head end 0] getBBox]
        set start [$box xMin]
        set start_y [$box yMin]
    }
    set order $head
    foreach group [greedy_order $groups $start $start_y] {
        set members [lindex $group 0]
        foreach member [greedy_order $members [lindex $group 1] [lindex $group 2]] {
            lappend order [lindex $member 0]
        }
    }
    if {[llength $divider]} {
        set order [linsert $order 1 $divider]
    }

    # Check that the new order holds the same flops
    set new_flops {}
    foreach unit $order {
        lappend new_flops {*}$unit
    }
    if {[lsort $new_flops] ne [lsort $flops]} {
        error "restitch: chain $index lost or gained flops"
    }

    # Reconnect the scan inputs in the new order
    set previous [[$in_buffer findITerm Y] getNet]
    foreach inst $new_flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $previous

    puts $report [format "%d %d %d %d" $index [llength $new_flops] $leaves_before [dict size $leaves]]
    puts [format "restitch: chain %d, %d flops, leaf changes %d before, %d leaves after" \
        $index [llength $new_flops] $leaves_before [dict size $leaves]]
}
close $report
puts "restitch: [remove_idle_buffers] idle buffers removed"

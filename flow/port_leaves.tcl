# Pistoia-HA: port registers onto leaves near the mean clock arrival
# The port budgets count from the register nearest the mean core_clk arrival,
# so a register on a path from or to a port must be clocked within the
# specification's port skew (5% of the period) of that mean. The tree's
# south-east leaves beyond data macro 3 arrive late: on the eleventh run's
# ECO route u_replay_queue.wake_held, on clkbuf_leaf_135 at x 264 um, was
# clocked 60.0 ps after the mean at SS, against 58.8 ps allowed, while
# clkbuf_leaf_128, 7 um away, fed its registers 30 ps earlier.
# Sourced by eco.tcl in its setup session, on the extracted wires, with the
# constraints read. Each core_clk port register whose clock pin is further
# than the limit from the mean moves to the leaf of the register tree within
# reach whose sinks are clocked nearest the mean, if that gains at least the
# given step. The leaf nets keep their wires here; eco.tcl strips the nets
# whose pin count changed, and its route session routes them again.
# Returns the list of nets whose pins moved.
proc port_leaf_moves {limit_ps reach_um step_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [get_clocks core_clk]

    # Arrival at every register clock pin of core_clk, by pin, and their mean
    set arrivals [dict create]
    set sum 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set iterm [sta::sta_to_db_pin $pin]
        if {![string is double -strict $arrival] || $iterm eq "NULL" || $iterm eq ""} continue
        dict set arrivals $iterm $arrival
        set sum [expr {$sum + $arrival}]
    }
    set count [dict size $arrivals]
    if {!$count} {
        puts "port leaves: no core_clk register clock pin has an arrival"
        exit 1
    }
    set mean [expr {$sum / $count}]

    # Registers at the ends of paths from input ports and to output ports
    set registers [dict create]
    foreach {side ports} [list -from [all_inputs] -to [all_outputs]] {
        set paths [find_timing_paths -path_delay max $side $ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            set pin [expr {$side eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq ""} continue
            dict set registers [$inst getName] $inst
        }
    }

    # Leaves of the register tree: the mean arrival of their sinks
    set sinks [dict create]
    dict for {iterm arrival} $arrivals {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match clknet_leaf_*_core_clk_regs [$net getName]]} {
            dict lappend sinks $net $arrival
        }
    }
    set leaves {}
    dict for {net list} $sinks {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
    }

    set moved_nets {}
    set moves 0
    set late 0
    dict for {name inst} $registers {
        set clock_iterm NULL
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $arrivals $iterm] && [string match clknet_leaf_*_core_clk_regs [$net getName]]} {
                set clock_iterm $iterm
            }
        }
        if {$clock_iterm eq "NULL"} continue
        set arrival [dict get $arrivals $clock_iterm]
        set off [expr {abs($arrival - $mean)}]
        if {$off <= $limit_ps} continue
        incr late
        lassign [$inst getLocation] rx ry
        set best NULL
        set best_off $off
        foreach leaf $leaves {
            lassign $leaf net x y average
            if {$net eq [$clock_iterm getNet]} continue
            if {hypot($x - $rx, $y - $ry) / $dbu > $reach_um} continue
            set leaf_off [expr {abs($average - $mean)}]
            if {$leaf_off < $best_off} {
                set best $net
                set best_off $leaf_off
            }
        }
        if {$best eq "NULL" || $off - $best_off < $step_ps} {
            puts [format "port leaves: %s clocked %.1f ps from the mean, no leaf within %s um gains %s ps" $name [expr {$arrival - $mean}] $reach_um $step_ps]
            continue
        }
        set old [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $best
        foreach net [list $old $best] {
            if {$net ni $moved_nets} {
                lappend moved_nets $net
            }
        }
        incr moves
        puts [format "port leaves: %s from %s (%.1f ps from the mean) to %s (its sinks %.1f ps)" $name [$old getName] [expr {$arrival - $mean}] [$best getName] $best_off]
    }
    puts [format "port leaves: mean core_clk arrival %.1f ps over %d clock pins; %d port registers, %d beyond %s ps, %d moved" \
        $mean $count [dict size $registers] $late $limit_ps $moves]
    return $moved_nets
}

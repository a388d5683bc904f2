# Clock tree check of one corner
# Run once for each corner, since a session with both would give half_clk the
# latency of one corner up to the divider and of the other after it.
set corners [list $::env(CLOCK_CORNER)]
source flow/setup.tcl
set_thread_count 2
set corner $::env(CLOCK_CORNER)
set judged [expr {$::env(CLOCK_JUDGE) eq "1"}]
set limits [dict create \
    core_skew [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 80}] \
    core_insertion [expr {[info exists ::env(CLOCK_INSERTION_MAX)] ? $::env(CLOCK_INSERTION_MAX) : 350}] \
    half_insertion [expr {[info exists ::env(CLOCK_HALF_INSERTION_MAX)] ? $::env(CLOCK_HALF_INSERTION_MAX) : 420}]]

# Read the tree database and the functional constraints after the tree
if {![file isfile $::env(CLOCK_DB)]} {
    puts "CLOCK CHECK FAIL: no database $::env(CLOCK_DB)"
    exit 1
}
puts "clock check: reading $::env(CLOCK_DB) of [clock format [file mtime $::env(CLOCK_DB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC at the $corner corner"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract routed wires, else estimate from placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    source flow/parasitics.tcl
    file mkdir build/clock_check
    read_routed_parasitics build/clock_check/$corner.spef "clock check"
    file delete build/clock_check/$corner.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock check: parasitics estimated from placement"
}

# Return the clock edge that makes a register clock pin act
proc active_edge {pin} {
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Find the registers that generate clocks
# The half_clk divider hangs on the core_clk pin to start half_clk early, so
# it is no sink of the core_clk tree and stays out of its skew.
set generators {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set pending {}
    foreach source [get_property $clock sources] {
        lappend pending [sta::sta_to_db_pin $source] 0
    }
    while {[llength $pending]} {
        set pending [lassign $pending iterm depth]
        if {$iterm eq "NULL" || $depth > 4} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend generators [$inst getName]
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach driver [[$input getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend pending $driver [expr {$depth + 1}]
                }
            }
        }
    }
}
puts "clock check: clock generating registers [lsort -unique $generators]"

# Return the latency of a clock at a pin, for one transition and one side
# The clock edge comes from the path's tag. The edge of the same sense as the
# pin's transition is taken where it reaches the pin, the other edge only for
# a flop behind an inverter.
proc latency {pin transition side clock_name} {
    set found [dict create]
    set clock [sta::find_clock $clock_name]
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne $clock_name} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
        if {[dict exists $found $edge]} {
            set time [tcl::mathfunc::$side $time [dict get $found $edge]]
        }
        dict set found $edge $time
    }
    $paths finish
    set other [expr {$transition eq "rise" ? "fall" : "rise"}]
    foreach edge [list $transition $other] {
        if {[dict exists $found $edge]} {
            return [dict get $found $edge]
        }
    }
    return ""
}

# Measure each register's latency at its active edge
# The worst slack report makes the timer find every arrival first.
report_worst_slack -max -digits 1
set misses {}
foreach clock_name {core_clk half_clk} {
    set clock [get_clocks $clock_name]
    set middles {}
    set lates {}
    set macros {}
    set unknown {}

    # Leave out the registers of generated clocks
    set elsewhere {}
    foreach other [all_clocks] {
        if {[get_property $other is_generated] && [get_name $other] ne $clock_name} {
            foreach pin [all_registers -clock $other -clock_pins] {
                lappend elsewhere [get_full_name [$pin instance]]
            }
        }
    }
    set others 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name [$pin instance]]
        set edge [active_edge $pin]
        if {$edge eq ""} {
            lappend unknown $name
            continue
        }
        set late [latency $pin $edge max $clock_name]
        set early [latency $pin $edge min $clock_name]
        if {$late eq "" && $early eq "" && $name in $elsewhere} {
            incr others
            continue
        }
        if {$late eq "" || $early eq ""} {
            lappend unknown $name
            continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend macros $late
            continue
        }
        lappend lates $late
        if {$name ni $generators} {
            lappend middles [expr {($late + $early) / 2}]
        }
    }
    if {[llength $unknown]} {
        lappend misses "$clock_name has [llength $unknown] registers without a clock-to-output arc or a propagated arrival, first [lindex $unknown 0]"
        continue
    }
    if {![llength $middles]} {
        lappend misses "$clock_name reaches no register"
        continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set insertion [tcl::mathfunc::max {*}$lates]
    if {$others} {
        puts "clock check: $clock_name $corner $others registers on generated clocks, left out"
    }
    puts [format "clock check: %-8s %-4s %5d registers, latency %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps" \
        $clock_name $corner [llength $lates] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $skew $insertion]
    if {[llength $macros]} {
        puts [format "clock check: %-8s %-4s %5d macro clock pins, latency %.1f to %.1f ps, for information" \
            $clock_name $corner [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }

    # Compare with the limits
    set prefix [expr {$clock_name eq "core_clk" ? "core" : "half"}]
    set figures [list insertion $insertion]
    if {$prefix eq "core"} {
        lappend figures skew $skew
    }
    foreach {figure value} $figures {
        set limit [dict get $limits ${prefix}_$figure]
        set passed [expr {$value <= $limit}]
        puts [format "clock check: %-8s %-4s %-9s %6.1f ps, at most %g: %s" $clock_name $corner $figure $value $limit \
            [expr {$passed ? "pass" : ($judged ? "MISS" : "over, for information")}]]
        if {!$passed && $judged} {
            lappend misses [format "%s %s %s %.1f ps over %g" $clock_name $corner $figure $value $limit]
        }
    }
}

# Report the result
if {[llength $misses]} {
    puts "CLOCK CHECK FAIL: [join $misses {; }]"
    exit 1
}
puts "clock check: $corner [expr {$judged ? {PASS} : {measured for information}}]"

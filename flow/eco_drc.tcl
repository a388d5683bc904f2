# Pistoia-HA routing repair after the ECO's route
source flow/setup.tcl
read_db $build/results/5_4_eco.odb
set report $build/reports/5_4_eco_drc.rpt

# Gather the nets of the route's markers
# The report names each marker's sources as net:NAME, or as a pin or an
# obstruction; a marker that names no net cannot be repaired here.
if {![file isfile $report]} {
    puts "eco drc: no marker report $report"
    exit 1
}
set channel [open $report]
set markers 0
set marker_nets [dict create]
set netless 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set named 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set marker_nets $name 1
                incr named
            }
        }
        if {!$named} {
            incr netless
        }
    }
}
close $channel
puts "eco drc: $markers markers on [dict size $marker_nets] nets, $netless naming no net"

# V1 cuts that face each other corner to corner closer than the design rule
# manual's V1.S.2 (23 nm between cuts with 5 nm M2 end caps), which the
# router's technology LEF does not hold (flow/via_pairs.tcl)
source flow/via_pairs.tcl
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set via_limit [expr {round(0.023 * $dbu)}]
set via_layer [[$block getTech] findLayer V1]
proc report_via_pairs {label pairs} {
    foreach pair $pairs {
        lassign $pair net_a net_b x y distance
        puts [format "eco drc: %s V1 pair %s and %s at (%.3f, %.3f) um, %.1f nm corner to corner" \
                  $label $net_a $net_b [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
                  [expr {$distance * 1000.0 / $::dbu}]]
    }
    puts "eco drc: [llength $pairs] V1 pairs under the limit among $::via_pairs_signal_cut_count cuts of\
          signal wires and $::via_pairs_cut_count cuts read"
}
set pairs [via_corner_pairs $block V1 $via_limit]
report_via_pairs found $pairs

# Pass a clean route on
if {$markers == 0 && [llength $pairs] == 0} {
    puts "eco drc: SKIPPED, the ECO's route left no marker and no V1 pair; 5_4_eco.odb passed on unchanged"
    file copy -force $build/results/5_4_eco.odb $build/results/5_4_eco_drc.odb
    exit
}

# Strip the wires of the marked nets and of the signal nets of each V1 pair,
# and route them again around the kept wires
# The route's last iterations stopped changing the markers, which sat in
# tight spots where each net blocked the other; routed afresh from their
# guides, the nets find other tracks while every clean wire stays. For each
# V1 pair a 2 nm V1 obstruction in the middle of the gap keeps both cuts
# away (the router holds 18 nm to it, and each cut of a pair under 23 nm is
# nearer than 11.5 nm), so that the pins are reached from other access
# points or tracks. The obstructions are removed before the database is
# written. Pairs that the route leaves are stripped again, up to three
# rounds, with the earlier obstructions kept.
source flow/eco_route.tcl
proc strip_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco drc: the report names net $name, which the database lacks"
        exit 1
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
}
set obstructions {}
set half [expr {round(0.001 * $dbu)}]
set strip_nets $marker_nets
set round 0
while {$round < 3 && ($round == 0 || [llength $pairs] > 0)} {
    incr round
    foreach pair $pairs {
        lassign $pair net_a net_b x y distance special_a special_b
        if {!$special_a} { dict set strip_nets $net_a 1 }
        if {!$special_b} { dict set strip_nets $net_b 1 }
        lappend obstructions [odb::dbObstruction_create $block $via_layer \
                                  [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    set stripped 0
    dict for {name _} $strip_nets {
        incr stripped [strip_net $block $name]
    }
    puts "eco drc: round $round, $stripped wires stripped, [llength $obstructions] V1 obstructions"
    set seconds [eco_detailed_route $build/reports/5_4_eco_drc_repair.rpt $build/reports/5_4_eco_drc_antenna.txt]
    puts "eco drc: round $round, $stripped nets routed again in $seconds s"
    set pairs [via_corner_pairs $block V1 $via_limit]
    report_via_pairs "round $round left" $pairs
    set strip_nets [dict create]
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# A V1 pair that is left breaks the rule in the GDS, where sign-off reads it
# in sampled windows only: stop here, with the database kept for a look
if {[llength $pairs] > 0} {
    write_db $build/results/5_4_eco_drc_left.odb
    puts "eco drc: FAIL, [llength $pairs] V1 pairs left after $round rounds; the database is in\
          5_4_eco_drc_left.odb"
    exit 1
}
write_db $build/results/5_4_eco_drc.odb

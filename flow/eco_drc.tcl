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

# Pass a clean route on
if {$markers == 0} {
    puts "eco drc: SKIPPED, the ECO's route left no marker; 5_4_eco.odb passed on unchanged"
    file copy -force $build/results/5_4_eco.odb $build/results/5_4_eco_drc.odb
    exit
}

# Strip the marked nets' wires and route them again around the kept wires
# The route's last iterations stopped changing the markers, which sat in
# tight spots where each net blocked the other; routed afresh from their
# guides, the nets find other tracks while every clean wire stays.
set block [ord::get_db_block]
set stripped 0
dict for {name _} $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco drc: the report names net $name, which the database lacks"
        exit 1
    }
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "eco drc: $stripped wires stripped"
source flow/eco_route.tcl
set seconds [eco_detailed_route $build/reports/5_4_eco_drc_repair.rpt $build/reports/5_4_eco_drc_antenna.txt]
puts "eco drc: $stripped nets routed again in $seconds s"
write_db $build/results/5_4_eco_drc.odb

# Pistoia-HA: write a threshold-voltage session's swaps into a fresh copy of
# its input database
# extract_parasitics drops the detailed router's patches from the database of
# the session that runs it, so a session that extracts must not write its
# database. eco_vt.tcl times the extracted wires and writes the cells that it
# swapped to a list; this session reads the input database again, gives each
# listed cell its new master, marks the cells swapped for slew, and writes the
# output database, with every wire as routed.
# Input: VT_INPUT and VT_OUTPUT (databases in the results folder, without
# .odb) and VT_SWAPS (lines of cell name, master and 1 for a slew swap).
source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/results/$::env(VT_INPUT).odb
set block [ord::get_db_block]
set db [ord::get_db]
set source [open $::env(VT_SWAPS)]
set lines [split [read $source] "\n"]
close $source
set applied 0
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} {
        puts "eco vt apply: cannot read the line '$line'"
        exit 1
    }
    lassign $line name master_name slew
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        puts "eco vt apply: no cell $name or no master $master_name in $::env(VT_INPUT).odb"
        exit 1
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster $master
    }
    if {$slew && [odb::dbBoolProperty_find $inst vt_slew] eq "NULL"} {
        odb::dbBoolProperty_create $inst vt_slew 1
    }
    incr applied
}
write_db $build/results/$::env(VT_OUTPUT).odb
puts "eco vt apply: $applied cells written to $::env(VT_OUTPUT).odb"

# Pistoia-HA supply pin check
# global_connect leaves cells marked dont-touch alone, so a cell that is
# created and marked in one step can keep its supply pins open. This stops
# the stage when any power or ground pin of a cell is on no net.
proc check_supply_pins {stage} {
    set open 0
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {[llength $names] < 5} {
                    lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        puts "$stage: $open supply pins on no net, among them [join $names {, }]"
        exit 1
    }
    puts "$stage: every supply pin is on a net"
}

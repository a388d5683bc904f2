# Routed parasitics for the project's own timing checks
# extract_parasitics keeps its results in the database and leaves the timer
# without them, so the wires are written to a SPEF and read back. A check
# whose timer still misses most wires stops, rather than time pin loads alone.
proc read_routed_parasitics {spef prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    sta::with_output_to_variable before { report_parasitic_annotation }
    read_spef $spef
    sta::with_output_to_variable after { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $before -> missing_before]
        || ![regexp {Found (\d+) unannotated drivers} $after -> missing_after]} {
        puts "$prefix: cannot read the parasitic annotation report"
        exit 1
    }
    # Drivers without a load (unread inputs, unread macro outputs, the tree's
    # dummy loads) have no wire and stay unannotated.
    set limit [expr {$missing_before / 50}]
    puts "$prefix: parasitics extracted from the routed wires, $missing_after of $missing_before drivers without wires (at most $limit)"
    if {$missing_after > $limit} {
        puts "$prefix: too many drivers without routed parasitics"
        exit 1
    }
}

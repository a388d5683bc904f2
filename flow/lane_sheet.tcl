# Lane sheet timing of one corner
# The driver flow/lane_sheet.py runs this once for each corner and reads its
# records. A session with both corners would give the forwarded transmit
# clocks the latency of one corner up to the divider and of the other after it.
set corners [list $::env(LANE_CORNER)]
source flow/setup.tcl
set_thread_count 2
set records [open $::env(LANE_RECORDS) w]

# Read the database and the functional constraints after the tree
puts "lane: reading $::env(LANE_DB) at the $::env(LANE_CORNER) corner"
read_db $::env(LANE_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
puts $records "corner $::env(LANE_CORNER)"
puts $records "database $::env(LANE_DB)"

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
    read_routed_parasitics $::env(LANE_RECORDS).spef lane
    file delete $::env(LANE_RECORDS).spef
    puts $records "parasitics extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts $records "parasitics placement"
}
puts "lane: parasitics [expr {$routed ? {extracted from the routed wires} : {estimated from placement}}]"

# Return the clock and edge that launch a path, from its start tag
proc launch_edge {path} {
    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} {
        return [list none none]
    }
    return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Write one record for each path end, times in ps
# A capture clock path exists at a register; at an output port the forwarded
# clock's latency alone is known, so its pins are written as a dash.
proc write_paths {records kind delay port path_ends} {
    foreach path_end $path_ends {
        set path [$path_end path]
        set start [$path start_path]
        set edge [$path_end target_clk_edge]
        set clock_path [$path_end target_clk_path]
        set clock_root -
        set clock_pin -
        if {$clock_path ne "NULL"} {
            set clock_root [get_full_name [[$clock_path start_path] pin]]
            set clock_pin [get_full_name [$clock_path pin]]
        }
        lassign [launch_edge $start] source_clock source_edge
        puts $records [format "%s %s %s %s %s %s %s %s %s %s %s %.3f %.3f %.3f %.3f %.3f" \
            $kind $delay $port \
            [get_full_name [$start pin]] [get_full_name [$path_end pin]] \
            $source_clock $source_edge \
            [get_name [$path_end target_clk]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}] \
            $clock_root $clock_pin \
            [expr {[$start arrival] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
            [expr {[$edge time] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}] \
            [expr {[$path_end slack] * 1e12}]]
    }
}

# Record the source pin of each forwarded transmit clock
foreach clock [get_clocks tx_fclk*] {
    puts $records "source [get_name $clock] [get_full_name [get_property $clock sources]]"
}

# Record the receive paths from each data and frame pin to its capture flops
set ports {}
foreach port [get_ports rx*] {
    if {[regexp {^rx[0-3]_(data|frame)\[[0-9]+\]$} [get_full_name $port]]} {
        lappend ports $port
    }
}
puts "lane: [llength $ports] receive pins"
foreach port $ports {
    foreach delay {max min} {
        write_paths $records rx $delay [get_full_name $port] \
            [find_timing_paths -from $port -path_delay $delay -group_path_count 8 -endpoint_path_count 1]
    }
}

# Record the transmit paths to each data and frame pin, every edge pairing
set ports {}
foreach port [get_ports tx*] {
    if {[regexp {^tx[0-3]_(data|frame)\[[0-9]+\]$} [get_full_name $port]]} {
        lappend ports $port
    }
}
puts "lane: [llength $ports] transmit pins"
foreach port $ports {
    foreach delay {max min} {
        write_paths $records tx $delay [get_full_name $port] \
            [find_timing_paths -to $port -path_delay $delay -group_path_count 32 -endpoint_path_count 32]
    }
}
puts $records "end"
close $records
puts "lane: records in $::env(LANE_RECORDS)"

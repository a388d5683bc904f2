# Hold of paths from input ports to a wider margin on the extracted wires
# The port budgets count from the mean clock arrival at the registers, so a
# port path's hold depends on its capture clock against that mean. In the
# ninth run (runs/2026-12-23-ninth-signoff.rst) scan_in[4] into
# g_rx[3].u_fifo.data_beat_out[41]/SI read +18.9 ps of hold at FF on the
# flow's extracted wires, with the constraints read after them, and -0.6 ps in
# sign-off, whose capture clock arrived later there. That gap has not been
# traced to its cause. Each pass puts one delay buffer ahead of every endpoint
# still under the margin, worst first, where the endpoint keeps the setup
# floor at this corner; a later pass can add another. The session's timer and
# a database must be loaded, with the constraints read.
proc port_hold_repair {margin buffer passes max_cells setup_floor} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lib_cell [lindex [get_lib_cells */$buffer] 0]
    if {$lib_cell eq ""} {
        puts "port hold: no buffer cell $buffer"
        exit 1
    }
    set inserted 0
    set skipped {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        # Read every endpoint before changing a cell, since a change frees
        # the paths
        set ends {}
        foreach path $paths {
            set pin [get_property [lindex [get_property $path points] end] pin]
            lappend ends [list [get_full_name $pin] [get_property $path slack]]
        }
        set done 0
        foreach end $ends {
            lassign $end name slack
            if {$name in $skipped} continue
            if {$inserted >= $max_cells} break
            set pin [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_floor} {
                puts "port hold: $name at [format %.1f $slack] ps keeps [format %.1f $setup] ps of setup, under the floor; left"
                lappend skipped $name
                continue
            }
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""
                || [catch {$iterm getInst}]} {
                puts "port hold: $name is no cell pin"
                exit 1
            }
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set tag [incr ::port_hold_count]
            insert_buffer -buffer_cell $lib_cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name port_hold_$tag -net_name port_hold_net_$tag
            incr inserted
            incr done
        }
        puts "port hold: pass $pass, [llength $ends] endpoints from input ports under $margin ps, $done buffers"
        if {!$done} {
            break
        }
    }
    set left [llength [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]]
    puts "port hold: $inserted buffers of $buffer, $left endpoints from input ports still under $margin ps"
    return $inserted
}

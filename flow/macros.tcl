# Macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# Return the instances of one master, sorted by name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "macros: no instance of $master"
    }
    return [lsort -dictionary $found]
}

# Return a master's width or height in microns
proc macro_size {master side} {
    set master [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {($side eq "width" ? [$master getWidth] : [$master getHeight]) / double($dbu)}]
}

# Snap a location to the site grid
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Snap a height down to a row boundary
proc row_below {y} {
    global core_bottom
    return [expr {$core_bottom + floor(($y - $core_bottom) / 0.27 + 1e-6) * 0.27}]
}

# Data macros: two pairs standing on the south edge, centred
set data [macros_of $data_macro]
set data_width [macro_size $data_macro width]
set data_height [macro_size $data_macro height]
set pair_width [expr {2 * $data_width + $data_channel}]
set group_width [expr {2 * $pair_width + $data_gap}]
set west_pair [snap [expr {$core_left + ($core_width - $group_width) / 2}] 0.054]
set east_pair [snap [expr {$west_pair + $pair_width + $data_gap}] 0.054]
set data_top [expr {$core_bottom + $data_height}]

# Face every data macro's pins into its pair's channel
foreach {index pair orient offset} [list \
        0 $west_pair MY 0 \
        1 $west_pair R0 [expr {$data_width + $data_channel}] \
        2 $east_pair MY 0 \
        3 $east_pair R0 [expr {$data_width + $data_channel}]] {
    place_macro -macro_name [lindex $data $index] -location [list [expr {$pair + $offset}] $core_bottom] -orientation $orient
}

# Centre gap between the pairs
set gap_left [expr {$west_pair + $pair_width}]
set gap_right $east_pair

# Tag macros: a column on the gap's west side, pins facing east into the
# pipeline, with room west of it for the nets that cross the inner data macro
set tag_width [macro_size $tag_macro width]
set tag_height [macro_size $tag_macro height]
set tag_left [snap [expr {$gap_left + $tag_spacing}] 0.054]
set row_step 2.16
set y $data_top
foreach tag [macros_of $tag_macro] {
    set y [row_below [expr {$y - $tag_height}]]
    place_macro -macro_name $tag -location [list $tag_left $y] -orientation MY
    set y [expr {$y - $row_step}]
}

# MSHR and merge-slot macros: a column on the gap's east side, pins facing west
set regfile_width [macro_size $mshr_macro width]
set regfile_left [snap [expr {$gap_right - $gap_macro_spacing - $regfile_width}] 0.054]
set mshr_y [row_below [expr {$data_top - [macro_size $mshr_macro height]}]]
place_macro -macro_name [macros_of $mshr_macro] -location [list $regfile_left $mshr_y] -orientation R0
set merge_y [row_below [expr {$mshr_y - $row_step - [macro_size $merge_macro height]}]]
place_macro -macro_name [macros_of $merge_macro] -location [list $regfile_left $merge_y] -orientation R0

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
puts [format "macros: pairs at %.3f and %.3f um, gap %.3f to %.3f um, top %.3f um" $west_pair $east_pair $gap_left $gap_right $data_top]

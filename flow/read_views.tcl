# Hand-off views read back
source flow/settings.tcl
set build $::env(VIEWS_BUILD)
set views $build/views
set view $::env(VIEW)
set openroad [llength [info commands ::ord::get_db]]

# Stop the session with a failure line
proc fail {message} {
    puts "READ VIEWS FAIL: $message"
    exit 1
}

# Return a file's path, or stop when it is missing or empty
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
    return $path
}

# Run a reading step and stop on any error or warning that the step does not allow
# A view that the tool reads only in part, with a warning, has not been read
# back, so warnings count as failures unless a pattern names them.
proc step {name script {allowed {}}} {
    global openroad
    if {$openroad} {
        utl::teeStringBegin
    } else {
        sta::redirect_string_begin
    }
    set failed [catch {uplevel 1 $script} message]
    if {$openroad} {
        set text [utl::teeStringEnd]
    } else {
        set text [sta::redirect_string_end]
        puts -nonewline $text
    }
    if {$failed} {
        fail "$name: $message"
    }
    set kept 0
    foreach line [split $text "\n"] {
        if {![regexp -nocase {^\[?(warning|error)} $line]} continue
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            fail "$name: $line"
        }
        incr kept
    }
    puts "read views: $name done[expr {$kept ? ", $kept known warnings" : ""}]"
}

# Return the port bits that the netlist view declares
proc netlist_ports {path} {
    set ports {}
    set channel [open [need $path]]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\S+);} $line -> direction high low name]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        } elseif {[regexp {^\s*(input|output)\s+(\S+);} $line -> direction name]} {
            lappend ports $name
        }
    }
    close $channel
    if {![llength $ports]} {
        fail "no port declarations in $path"
    }
    return [lsort $ports]
}

# Read the abstract in openroad
proc read_lef_view {} {
    global platform views build design supply_pin_layer signal_layers
    step "technology LEF" {read_lef $platform/lef/asap7_tech_1x_201209.lef}
    step "block LEF" {read_lef [need $views/$design.lef]}
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "the LEF holds no macro $design"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts [format "read views: LEF macro %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

    # Compare the size with the routed die
    set channel [open [need $build/results/6_final.def]]
    set die {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            break
        }
    }
    close $channel
    if {$die ne [list [$master getWidth] [$master getHeight]]} {
        fail "LEF size [$master getWidth] x [$master getHeight] dbu against die area '$die' of the final DEF"
    }
    puts "read views: LEF size equals the die area of the final DEF"

    # Sort the pins by use and by the layers of their shapes
    set signal_pins {}
    set layers [dict create]
    foreach mterm [$master getMTerms] {
        set use [$mterm getSigType]
        set pin_layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        if {![llength $pin_layers]} {
            fail "pin [$mterm getName] has no shape"
        }
        if {$use in {POWER GROUND}} {
            if {$pin_layers ne [list $supply_pin_layer]} {
                fail "supply pin [$mterm getName] is on $pin_layers, not $supply_pin_layer"
            }
            puts "read views: LEF supply pin [$mterm getName] ($use) on $pin_layers, [llength [[lindex [$mterm getMPins] 0] getGeometry]] shapes"
            dict set layers $use 1
            continue
        }
        lappend signal_pins [$mterm getName]
        foreach layer $pin_layers {
            dict incr layers $layer
        }
    }
    if {![dict exists $layers POWER] || ![dict exists $layers GROUND]} {
        fail "the LEF lacks a power or a ground pin"
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {[dict exists $layers $layer]} {
            puts "read views: LEF signal pins on $layer: [dict get $layers $layer]"
        }
    }

    # Compare the signal pins with the ports of the netlist view
    set ports [netlist_ports $views/$design.v]
    set pins [lsort $signal_pins]
    if {$pins ne $ports} {
        set missing {}
        foreach port $ports {
            if {$port ni $pins} {
                lappend missing $port
            }
        }
        set extra {}
        foreach pin $pins {
            if {$pin ni $ports} {
                lappend extra $pin
            }
        }
        fail "LEF pins differ from the netlist ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    }
    puts "read views: LEF signal pins equal the [llength $ports] ports of the netlist view"

    # Check that the obstructions cover every signal layer
    set obstructed {}
    foreach box [$master getObstructions] {
        lappend obstructed [[$box getTechLayer] getName]
    }
    set obstructed [lsort -unique $obstructed]
    puts "read views: LEF obstructions on $obstructed"
    lassign $signal_layers bottom top
    for {set level [string range $bottom 1 end]} {$level <= [string range $top 1 end]} {incr level} {
        if {"M$level" ni $obstructed} {
            fail "no obstruction on M$level, a signal layer of the block"
        }
    }
    puts "READ VIEWS PASS: LEF"
}

# Return each clock's reference registers in the port budgets of an SDC
# write_sdc braces a name that holds brackets, and splits long lines.
proc budget_references {path} {
    set channel [open [need $path]]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set found [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
        if {![regexp -- {-reference_pin\s+\[get_pins\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced plain]} continue
        if {![regexp -- {-clock\s+\[get_clocks\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> clock_braced clock_plain]} {
            fail "a budget with a reference pin and no clock in $path: [string range $line 0 120]"
        }
        set pin [string map {\\ {}} "$braced$plain"]
        dict set found "$clock_braced$clock_plain" $pin 1
    }
    if {![dict size $found]} {
        fail "no port budget with a reference pin in $path"
    }
    set references [dict create]
    dict for {clock pins} $found {
        dict set references $clock [lsort [dict keys $pins]]
    }
    return $references
}

# Read the netlist, one corner's parasitics and one mode's constraints in sta
proc read_timing_view {} {
    global build views design vt_list data_macro tag_macro mshr_macro merge_macro
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set tag [dict get {slow SS typical TT fast FF} $corner]

    # Read the kit's cells and the macros at this corner
    # The kit's files of simple gates hold timing groups from output pins,
    # which sta skips with warning 1212 in every session of the flow. The
    # macros have a typical view alone, which serves at every corner.
    set libs {}
    foreach vt $vt_list {
        set found [lsort [glob -nocomplain $build/lib/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib]]
        if {[llength $found] != 5} {
            fail "[llength $found] $vt Liberty files at $tag in $build/lib, not 5"
        }
        lappend libs {*}$found
    }
    foreach macro [list $data_macro $tag_macro $mshr_macro $merge_macro] {
        lappend libs [need $build/lib/$macro.lib]
    }
    set kit_warning {^Warning 1212: .*/asap7sc7p5t_SIMPLE_\S+ line \d+, timing group from output port}
    step "[llength $libs] Liberty files at $tag" {
        foreach lib $libs {
            read_liberty $lib
        }
    } [list $kit_warning]

    # Link the netlist view
    # Fill and tap cells have no timing view and become black boxes.
    set physical {^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found}
    step "netlist view" {read_verilog [need $views/$design.v]}
    step "link" {link_design $design} [list $physical]
    set timed 0
    set boxes [dict create]
    foreach cell [get_cells *] {
        if {[$cell liberty_cell] eq "NULL"} {
            dict incr boxes [get_property $cell ref_name]
        } else {
            incr timed
        }
    }
    dict for {master count} $boxes {
        if {![regexp {^(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_} $master]} {
            fail "$count instances of $master have no timing view"
        }
    }
    puts "read views: linked $timed timed instances and [tcl::mathop::+ 0 {*}[dict values $boxes]] fill and tap cells"

    # Read the parasitics
    # Drivers without a wire are left unannotated, which is right only where
    # nothing is connected: unused input ports, unused macro outputs and the
    # tree's dummy loads.
    step "SPEF $corner" {read_spef [need $views/${design}_$corner.spef]}
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read the parasitic annotation report"
    }
    if {$partial} {
        fail "$partial drivers are partly annotated"
    }
    set floating 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        # Take a port's net by its name, since sta finds nets of pins alone
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "cannot find unannotated driver $name"
        }
        if {[llength $net] && $net ne "NULL"} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {[llength $loads] || [llength $outputs]} {
                fail "driver $name has loads but no parasitics"
            }
        }
        incr floating
    }
    if {$floating != $unannotated} {
        fail "$unannotated unannotated drivers reported, $floating read"
    }
    puts "read views: SPEF $corner annotates every driver with a load; $unannotated drivers without loads have none"

    # Compare the budgets' reference registers with sign-off's at this corner
    set written [budget_references $views/${design}_${mode}_$corner.sdc]
    set signed [budget_references $::env(SIGNOFF_OUT)/timing/$mode/$tag/effective.sdc]
    foreach clock [lsort -unique [concat [dict keys $written] [dict keys $signed]]] {
        set ours [expr {[dict exists $written $clock] ? [dict get $written $clock] : "none"}]
        set theirs [expr {[dict exists $signed $clock] ? [dict get $signed $clock] : "none"}]
        if {$ours ne $theirs} {
            fail "$clock budgets count from $ours in the SDC view and from $theirs in sign-off at $tag"
        }
        puts "read views: $clock budgets count from $ours, as in sign-off at $tag"
    }

    # Read the mode's constraints and report them once
    step "SDC $mode $corner" {read_sdc [need $views/${design}_${mode}_$corner.sdc]}
    puts "read views: [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    check_setup -verbose
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_checks -path_delay min -format full_clock_expanded -digits 1
    puts [format "read views: %s %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
        $corner $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    puts "READ VIEWS PASS: timing $corner $mode"
}

# Read one of the block's timing models in sta
# The model writer puts the forwarded clocks' arcs on the output pins
# themselves, which sta skips with warning 1212, so those pins are counted
# below among the pins without arcs.
proc read_model_view {} {
    global views design
    set name ${design}_$::env(MODE)_$::env(CORNER)
    step "model $name" {read_liberty [need $views/$name.lib]} {{^Warning 1212: .* timing group from output port}}
    set cells [get_lib_cells -quiet $name/*]
    if {[llength $cells] != 1 || [get_name $cells] ne $design} {
        fail "$name holds [llength $cells] cells, not $design alone"
    }

    # Sort the pins into clocks, timed pins and pins without arcs
    set clocks [dict create]
    set timed [dict create]
    set latencies [dict create]
    set from_output 0
    set shown 0
    foreach arc_set [$cells timing_arc_sets] {
        set to [[$arc_set to] name]

        # Note a clock pin's insertion, an arc with no start pin
        if {[$arc_set from] eq "NULL"} {
            dict set latencies $to 1
            continue
        }
        set from [[$arc_set from] name]
        if {[get_property [$arc_set from] direction] eq "output"} {
            incr from_output
            continue
        }
        dict set clocks $from 1
        dict set timed $to 1
        if {$shown < 4 && ($shown == 0 || [$arc_set role] ne $last_role)} {
            set arc [lindex [$arc_set timing_arcs] 0]
            puts "read views: model arc $from ([$arc from_edge_name]) to $to ([$arc to_edge_name]), [$arc_set role]"
            set last_role [$arc_set role]
            incr shown
        }
    }
    set counts [dict create input 0 output 0]
    set untimed [dict create]
    foreach pin [get_lib_pins -of_objects $cells] {
        if {[$pin is_bus] || [$pin is_pwr_gnd] || [get_name $pin] in {VDD VSS}} continue
        set pin_name [get_name $pin]
        dict incr counts [get_property $pin direction]
        if {![dict exists $clocks $pin_name] && ![dict exists $timed $pin_name]} {
            dict incr untimed [regsub {\[\d+\]$} $pin_name ""]
        }
    }

    # Compare the pins with the ports of the netlist view
    # The model writer declares VDD and VSS as plain input pins, so they are
    # set apart by name and reported.
    set ports [netlist_ports $views/$design.v]
    set pins {}
    set supplies {}
    foreach pin [get_lib_pins -of_objects $cells] {
        if {[$pin is_bus]} continue
        if {[get_name $pin] in {VDD VSS}} {
            lappend supplies "[get_name $pin] [expr {[$pin is_pwr_gnd] ? {supply pin} : {input pin}}]"
        } elseif {![$pin is_pwr_gnd]} {
            lappend pins [get_name $pin]
        }
    }
    if {[llength $supplies] != 2} {
        fail "$name has [llength $supplies] of the pins VDD and VSS"
    }
    set pins [lsort $pins]
    if {$pins ne $ports} {
        fail "the pins of $name differ from the ports of the netlist view: [llength $pins] pins, first [lrange $pins 0 4], and [llength $ports] ports, first [lrange $ports 0 4]"
    }
    puts "read views: model $name, cell $design, area [get_property $cells area], [dict get $counts input] inputs and [dict get $counts output] outputs, the ports of the netlist view and [join $supplies {, }]"
    puts "read views: clock pins [lsort [dict keys $clocks]], [dict size $timed] pins with arcs, $from_output arcs from output pins"
    puts "read views: clock insertion on [lsort [dict keys $latencies]]"
    set listed {}
    dict for {group count} $untimed {
        lappend listed "$group $count"
    }
    puts "read views: pins without arcs: [join $listed {, }]"
    puts "READ VIEWS PASS: model $name"
}

if {$view ni {lef timing model}} {
    fail "unknown VIEW $view"
}
read_${view}_view

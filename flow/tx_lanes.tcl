# Transmit lane DDR cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the lane cells alike, of the fastest flavor
# Each pin leaves through two DDR flops, an XOR and an output buffer, and its
# forwarded clock through the same four cells. Their derate and their rise and
# fall difference count fully against the 120 ps window, so they take the
# fastest flavor, a few hundred cells in all.
set tx_flavor SL
set tx_flop_size 2
set tx_xor_size 2
set tx_buffer_size 2
set tx_scan_buffer BUFx2_ASAP7_75t_R
set tx_gap_max [expr {round(4.0 * $dbu)}]

# Tell whether a net reaches scan inputs alone, through buffers
proc tx_scan_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} continue
        if {[string match BUF* [[$inst getMaster] getName]] && [tx_scan_only [[$inst findITerm Y] getNet]]} continue
        return 0
    }
    return [expr {![llength [$net getBTerms]]}]
}

# Find the output buffer and XOR of each transmit pin
set tx_gates {}
foreach bterm [$block getBTerms] {
    if {![regexp {^tx[0-3]_(data|frame|fclk)} [$bterm getName]]} continue
    set output_buffer [[driver_of [$bterm getNet]] getInst]
    set join [[driver_of [[$output_buffer findITerm A] getNet]] getInst]
    if {![string match XOR2* [[$join getMaster] getName]]} {
        error "tx lanes: [$bterm getName] is driven through [[$join getMaster] getName], not an XOR"
    }
    lappend tx_gates [list [$bterm getName] $output_buffer $join]
}
puts "tx lanes: [llength $tx_gates] transmit pins"
if {[llength $tx_gates] != 4 * 19} {
    error "tx lanes: expected [expr {4 * 19}] transmit pins, found [llength $tx_gates]"
}

# Join each XOR input to its flop without buffers
# A wire buffer between flop and XOR delays that pin alone.
set unbuffered 0
set tx_flops {}
foreach entry $tx_gates {
    lassign $entry port output_buffer join
    foreach input {A B} {
        set driver [driver_of [[$join findITerm $input] getNet]]
        while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set upstream [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $upstream
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr unbuffered
            set driver [driver_of $upstream]
        }
        set flop [$driver getInst]
        if {![regexp {^SDF[HL]x} [[$flop getMaster] getName]]} {
            error "tx lanes: $port takes its XOR input $input from [$flop getName]"
        }
        lappend tx_flops [list $flop $join]
    }
}
puts "tx lanes: $unbuffered buffers removed between DDR flops and XORs"

# Join every rising-edge flop to the XOR input that the clock pin's uses
# The XOR's two inputs differ in delay, and synthesis chose them freely, so a
# data pin could take its falling edge through the slow input while the clock
# pin took it through the fast one.
set swapped 0
foreach entry $tx_gates {
    lassign $entry port output_buffer join
    set rise_input($port) [expr {[string match *rise_state* [[[driver_of [[$join findITerm A] getNet]] getInst] getName]] ? "A" : "B"}]
}
foreach entry $tx_gates {
    lassign $entry port output_buffer join
    regexp {^(tx[0-3])_} $port -> lane
    if {$rise_input($port) eq $rise_input(${lane}_fclk)} continue
    set a [$join findITerm A]
    set b [$join findITerm B]
    set a_net [$a getNet]
    set b_net [$b getNet]
    $a disconnect
    $b disconnect
    $a connect $b_net
    $b connect $a_net
    incr swapped
}
puts "tx lanes: $swapped XORs with their inputs swapped"

# Give the DDR flops, XORs and output buffers one size and flavor each
proc tx_resize {inst size} {
    set master [[$inst getMaster] getName]
    set sized [regsub {^([A-Z]+[0-9]?)x[0-9p]+f?_ASAP7_75t_\w+$} $master "\\1x${size}_ASAP7_75t_$::tx_flavor"]
    if {$sized ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $sized]
    }
}
foreach entry $tx_gates {
    tx_resize [lindex $entry 1] $tx_buffer_size
    tx_resize [lindex $entry 2] $tx_xor_size
}
foreach entry $tx_flops {
    tx_resize [lindex $entry 0] $tx_flop_size
}

# Bring each XOR next to its output buffer
set moved 0
foreach entry $tx_gates {
    lassign $entry port output_buffer join
    lassign [$output_buffer getLocation] x y
    lassign [$join getLocation] join_x join_y
    if {abs($x - $join_x) + abs($y - $join_y) > $tx_gap_max} {
        $join setLocation $x $y
        incr moved
    }
}
puts "tx lanes: $moved XORs moved next to their output buffer"

# Bring each DDR flop next to its XOR
# Placement left a few flops 12 to 14 um from their XOR.
set moved 0
foreach entry $tx_flops {
    lassign $entry flop join
    lassign [$flop getLocation] x y
    lassign [$join getLocation] join_x join_y
    if {abs($x - $join_x) + abs($y - $join_y) > $tx_gap_max} {
        $flop setLocation $join_x $join_y
        incr moved
    }
}
puts "tx lanes: $moved DDR flops moved next to their XOR"

# Bring the feedback gate that each DDR flop drives next to it
set moved 0
foreach entry $tx_flops {
    lassign $entry flop join
    lassign [$flop getLocation] x y
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        if {$gate eq $join || [[$iterm getMTerm] getName] eq "SI" || [string match BUF* [[$gate getMaster] getName]]} continue
        lassign [$gate getLocation] gate_x gate_y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $tx_gap_max} {
            $gate setLocation $x $y
            incr moved
        }
    }
}
puts "tx lanes: $moved feedback gates moved next to their DDR flop"

# Move the scan loads of each DDR flop behind a buffer beside it
# A flop that ends its leaf's run of a chain drives the next scan input up to
# 30 um away, and that wire slowed its pin by up to 50 ps. With the buffer every
# DDR flop drives its XOR, its feedback gate and one buffer input.
set buffered 0
foreach entry $tx_flops {
    set flop [lindex $entry 0]
    set output [[$flop findITerm QN] getNet]
    set scan_loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]] ||
                ([string match BUF* [[$inst getMaster] getName]] && [tx_scan_only [[$inst findITerm Y] getNet]])} {
            lappend scan_loads $iterm
        }
    }
    if {![llength $scan_loads]} continue
    set name tx_scan_buffer_$buffered
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tx_scan_buffer] $name]
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $output
    set scan_net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $scan_net
    foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $scan_net
    }
    incr buffered
}
puts "tx lanes: $buffered scan outputs buffered"

# Keep repair from sizing one side of a pin
# Repair would speed up the data cells alone, which moves the early side of the window.
# The flops stay free, since no scan flop may be chosen by repair anyway, and a
# held flop stops repair from buffering the scan hop into it (RSZ-3006).
foreach entry $tx_gates {
    [lindex $entry 1] setDoNotTouch 1
    [lindex $entry 2] setDoNotTouch 1
}
detailed_placement

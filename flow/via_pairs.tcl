# Pistoia-HA: V1 cuts that face each other corner to corner
# The technology LEF gives the router one spacing for V1, 18 nm in every
# direction. The design rule manual asks more where two cuts are not aligned:
# 23 nm corner to corner where both have a 5 nm M2 end cap (V1.S.2), which
# every VIA12 has, and more where either has none. The router can therefore
# leave two cuts on neighbouring M2 tracks, offset by 18 to 32 nm in x, which
# break V1.S.2. This finds them in a routed database so that the
# routing repair (eco_drc.tcl) can route their nets again; sign-off judges
# the GDS.
#
# via_corner_pairs BLOCK LAYER LIMIT_DBU returns one entry for each pair of
# cuts on LAYER, one of them on a signal wire, whose projections overlap in
# neither axis (or only touch) and whose corners stand less than LIMIT_DBU
# apart:
# {net_a net_b x y distance_dbu special_a special_b}, x and y being the middle
# of the gap in database units and special_* 1 for a cut of a special net.
# It sets ::via_pairs_cut_count and ::via_pairs_signal_cut_count to the cuts
# it read.

proc via_cut_boxes {via x y layer_name} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Cuts of signal wires, then those of special wires that stand in a bucket
# next to a signal cut: {special name x0 y0 x1 y1} for each, in a dict of
# buckets of SIZE database units keyed by the bucket of the lower left corner
proc via_cut_buckets {block layer_name size} {
    set buckets [dict create]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach cut [via_cut_boxes $via $x $y $layer_name] {
                    lassign $cut x0 y0
                    dict lappend buckets "[expr {$x0 / $size}],[expr {$y0 / $size}]" [list 0 $name {*}$cut]
                    incr count
                }
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    set ::via_pairs_signal_cut_count $count
    set near [dict create]
    dict for {key _} $buckets {
        lassign [split $key ,] bx by
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict set near "[expr {$bx + $dx}],[expr {$by + $dy}]" 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                # Only vias whose outline meets a bucket next to a signal cut
                set wanted 0
                for {set bx [expr {[$sbox xMin] / $size}]} {$bx <= [$sbox xMax] / $size && !$wanted} {incr bx} {
                    for {set by [expr {[$sbox yMin] / $size}]} {$by <= [$sbox yMax] / $size} {incr by} {
                        if {[dict exists $near "$bx,$by"]} {
                            set wanted 1
                            break
                        }
                    }
                }
                if {!$wanted} continue
                lassign [$sbox getViaXY] x y
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                foreach cut [via_cut_boxes $via $x $y $layer_name] {
                    lassign $cut x0 y0
                    set key "[expr {$x0 / $size}],[expr {$y0 / $size}]"
                    if {![dict exists $near $key]} continue
                    dict lappend buckets $key [list 1 $name {*}$cut]
                    incr count
                }
            }
        }
    }
    set ::via_pairs_cut_count $count
    return $buckets
}

proc via_corner_pairs {block layer_name limit} {
    # Buckets wider than a cut and the limit, so that a pair lies in
    # neighbouring buckets
    set size [expr {max(200, 4 * $limit)}]
    set buckets [via_cut_buckets $block $layer_name $size]
    # Two cuts whose projections overlap in one axis keep the router's own
    # spacing; those that overlap in neither, or meet only at a corner line,
    # are measured corner to corner. Each signal cut is held to every cut
    # around it; the grid's own cuts are not held to each other.
    set pairs {}
    set limit2 [expr {$limit * $limit}]
    dict for {key entries} $buckets {
        lassign [split $key ,] bx by
        foreach entry $entries {
            lassign $entry special_a name_a ax0 ay0 ax1 ay1
            if {$special_a} continue
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set other_key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                    if {![dict exists $buckets $other_key]} continue
                    foreach other [dict get $buckets $other_key] {
                        lassign $other special_b name_b bx0 by0 bx1 by1
                        # Each signal pair once: the one whose first cut lies lower left
                        if {!$special_b && ($bx0 < $ax0 || ($bx0 == $ax0 && $by0 <= $ay0))} continue
                        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
                        if {$gap_x < 0 || $gap_y < 0} continue
                        set distance2 [expr {$gap_x * $gap_x + $gap_y * $gap_y}]
                        if {$distance2 >= $limit2} continue
                        set x [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}]
                        set y [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]
                        lappend pairs [list $name_a $name_b $x $y [expr {sqrt($distance2)}] $special_a $special_b]
                    }
                }
            }
        }
    }
    return $pairs
}

# Pistoia-HA: the V1 corner finder on a drawn case (make via-pairs-bad)
# tests/cases/v1_corner_pairs.def holds three pairs of VIA12 on neighbouring
# M2 tracks: near_a and near_b 27 nm apart in x (cut corners 20.1 nm apart,
# under the 23 nm of V1.S.2), grid_a and grid_b on the 36 nm grid (25.5 nm)
# and line_a and line_b aligned (18 nm, a spacing the router keeps itself).
# The finder must name the first pair alone; it prints each pair it finds and
# exits 1 when there is any.
source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_def tests/cases/v1_corner_pairs.def
source flow/via_pairs.tcl
set pairs [via_corner_pairs [ord::get_db_block] V1 23]
foreach pair $pairs {
    lassign $pair net_a net_b x y distance
    puts [format "via pairs: %s and %s at (%.3f, %.3f) um, %.1f nm corner to corner" \
              $net_a $net_b [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance]
}
puts "via pairs: [llength $pairs] pairs among $::via_pairs_cut_count V1 cuts"
exit [expr {[llength $pairs] > 0}]

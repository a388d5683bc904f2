# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 and M8 at half the M9 pitch: with both at 21.6 um the routed block of run
# 22bcb021ba5c dropped 3.04% (VDD) at the tag macros in the centre gap; the
# same database with its grid rebuilt at 10.8 um (and the macro straps below)
# read 1.85%
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch $pdn_m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $pdn_m8_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach M8 through M7 straps under the M9 straps, with cuts spaced as the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over every macro, down to its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $data_macro $tag_macro $mshr_macro $merge_macro] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# at 1.08 um pitch, twice the cuts to the M4 pins of 2.16 um (3.04% to 2.85% alone)
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_macro_m5_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

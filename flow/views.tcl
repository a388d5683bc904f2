# Pistoia-HA hand-off views
set view $::env(VIEW)
# The abstract needs no corner, and takes the slow one
set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source flow/setup.tcl
read_db $build/results/6_final.odb
set views $build/views
set corner [lindex $corners 0]

# Write the abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# Extract this corner's parasitics
# The kit has one set of extraction rules, so the corners differ in their cells alone.
# The rules hold no via resistance, which the platform's layer settings give.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${design}_$corner.spef
if {$view in {lib sdc}} {
    set spef $views/${design}_$::env(MODE)_$corner.$view.spef
}
write_spef $spef
if {$view eq "spef"} {
    exit
}

# Write the mode's constraints as read with the tree built at this corner
# The port budgets count from the register nearest the mean clock arrival,
# which moves with the wires, so the parasitics are read first, as sign-off does.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views/${design}_${mode}_$corner.sdc
    file delete $spef
    exit
}

# Write the timing model without the ports' driving cell
# A driving cell would be counted into every arc of the model, and a zero
# input transition does not remove it, so the mode's constraints are read
# without their set_driving_cell lines.
set mode $::env(MODE)
read_spef $spef
set ::clock_tree_built 1
set source [open constraints/$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    puts "views: constraints/$mode.sdc has no set_driving_cell line to leave out"
    exit 1
}
set model_sdc $views/${design}_${mode}_$corner.model.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $model_sdc
file delete $model_sdc
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib
file delete $spef

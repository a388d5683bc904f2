# Pistoia-HA scan shift mode
# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# Shift mode
# test_mode high selects core_clk on the half_clk mux and bypasses the reset
# synchronizers, scan_en high shifts every chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# half_clk, core_clk passed through the clock mux
set half_clk_pin [get_pins -of_objects [get_nets u_clock_reset.half_clk] -filter "direction == output"]
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 1 $half_clk_pin
set_clock_uncertainty -setup 300 [get_clocks half_clk]
set_clock_uncertainty -hold 8 [get_clocks half_clk]

# rx_fclk0 to rx_fclk3
for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name rx_fclk$lane -period 10000 [get_ports rx${lane}_fclk]
    set_clock_uncertainty -setup 300 [get_clocks rx_fclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_fclk$lane]
}

# The receive clocks stay asynchronous to core_clk
# Chains stay inside one clock domain, so only functional crossings join the
# domains, and they keep their synchronizers and Gray pointers.
for {set lane 0} {$lane < 4} {incr lane} {
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The four macro types have a typical view alone, so they get a wider derate
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Resets
# The tester holds rst_n and every rxN_rst_n high for the whole shift, as the
# test protocol of the integration notes states, so they are constants here.
# Timed as tester inputs against core_clk instead, the lane resets read hold
# misses into their synchronizers' bypassed reset logic (-26.3 ps at FF in the
# second sign-off) on transitions that never happen during shift.
set reset_ports [get_ports {rst_n rx*_rst_n}]
set_case_analysis 1 $reset_ports

# Tester budgets, 30% of the period each way
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_inputs [get_ports "rx${lane}_data* rx${lane}_frame*"]
    set outside [at_mean_arrival rx_fclk$lane]
    set_input_delay {*}$outside -max 3000 $lane_inputs
    set_input_delay {*}$outside -min 0 $lane_inputs
}
set half_outputs [get_ports {tx* axil_*} -filter "direction == output"]
set half_inputs [get_ports axil_* -filter "direction == input"]
set outside [at_mean_arrival half_clk]
set_input_delay {*}$outside -max 3000 $half_inputs
set_input_delay {*}$outside -min 0 $half_inputs
set_output_delay {*}$outside -max 3000 $half_outputs
set_output_delay {*}$outside -min 0 $half_outputs
set core_inputs [get_ports {host_* scan_in*} -filter "direction == input"]
set core_outputs [get_ports {host_*} -filter "direction == output"]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Each scan_out is strobed on the clock of the chain that ends there
# A chain stays inside one clock domain, so the last flop's clock is the
# tester's strobe for its port. Timed against core_clk, a receive chain's
# port would fall under the receive-to-core bound above. Before the chains
# are stitched a port has no register behind it and takes core_clk.
set scan_references [dict create]
foreach port [get_ports scan_out*] {
    set chain_clocks {}
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        foreach clock [get_property $pin clocks] {
            lappend chain_clocks [get_name $clock]
        }
    }
    set chain_clocks [lsort -unique $chain_clocks]
    if {[llength $chain_clocks] > 1} {
        error "[get_name $port] ends chains of several clocks: $chain_clocks"
    }
    set strobe [expr {[llength $chain_clocks] ? [lindex $chain_clocks 0] : "core_clk"}]
    if {![dict exists $scan_references $strobe]} {
        dict set scan_references $strobe [at_mean_arrival $strobe]
    }
    set outside [dict get $scan_references $strobe]
    set_output_delay {*}$outside -max 3000 $port
    set_output_delay {*}$outside -min 0 $port
}

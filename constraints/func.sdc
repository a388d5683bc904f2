# Pistoia-HA functional mode
# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# Functional mode
# test_mode low selects the divider on the half_clk mux, scan_en low keeps the
# scan flops and clock gates on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# half_clk, on the clock mux output after the divider register
set half_clk_pin [get_pins -of_objects [get_nets u_clock_reset.half_clk] -filter "direction == output"]
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 $half_clk_pin
set_clock_uncertainty -setup 70.6 [get_clocks half_clk]
set_clock_uncertainty -hold 8 [get_clocks half_clk]

# rx_fclk0 to rx_fclk3, forwarded with each receive lane
for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name rx_fclk$lane -period 2500 [get_ports rx${lane}_fclk]
    set_clock_uncertainty -setup 75 [get_clocks rx_fclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_fclk$lane]
}

# tx_fclk0 to tx_fclk3, forwarded from half_clk with each transmit lane
# Each forwarded clock is named by the half_clk edges that make it, so that its
# rising edge takes its latency through the rising-edge flop of its DDR cell and
# its falling edge through the falling-edge flop. With -divide_by 1 the timer
# took either edge through either flop, since the cell's XOR is not unate.
for {set lane 0} {$lane < 4} {incr lane} {
    create_generated_clock -name tx_fclk$lane -source $half_clk_pin -edges {1 2 3} [get_ports tx${lane}_fclk]
    set_clock_uncertainty -setup 70.6 [get_clocks tx_fclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks tx_fclk$lane]
}

# axil_aclk, half_clk forwarded to the configuration hub
# It leaves through a DDR cell like the transmit clocks, so it is named by its
# half_clk edges too.
create_generated_clock -name axil_aclk -source $half_clk_pin -edges {1 2 3} [get_ports axil_aclk]
set_clock_uncertainty -setup 70.6 [get_clocks axil_aclk]
set_clock_uncertainty -hold 8 [get_clocks axil_aclk]

# The receive clocks are asynchronous to the core clocks and to each other
# Each crossing goes through a synchronizer or a Gray-coded pointer, so its
# wires are bounded to one core period instead of being timed.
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
# rst_n and rxN_rst_n are asserted asynchronously and released through
# synchronizers, so their wires are bounded to one core period. The input
# delay only gives the bound a start.
set reset_ports [get_ports {rst_n rx*_rst_n}]
set_input_delay 0 -clock core_clk $reset_ports
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Receive lanes
# Data is stable from 350 ps before to 350 ps after each rx_fclk edge at the
# pins, so each edge's half-word arrives 900 ps after the other edge.
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_inputs [get_ports "rx${lane}_data* rx${lane}_frame*"]
    set_input_delay -clock rx_fclk$lane -max 900 $lane_inputs
    set_input_delay -clock rx_fclk$lane -min 350 $lane_inputs
    set_input_delay -clock rx_fclk$lane -clock_fall -max 900 -add_delay $lane_inputs
    set_input_delay -clock rx_fclk$lane -clock_fall -min 350 -add_delay $lane_inputs
}

# Transmit lanes
# Data leaves within 120 ps of its own tx_fclk edge at the pins.
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_outputs [get_ports "tx${lane}_data* tx${lane}_frame*"]
    set_output_delay -clock tx_fclk$lane -max -120 $lane_outputs
    set_output_delay -clock tx_fclk$lane -min 120 $lane_outputs
    set_output_delay -clock tx_fclk$lane -clock_fall -max -120 -add_delay $lane_outputs
    set_output_delay -clock tx_fclk$lane -clock_fall -min 120 -add_delay $lane_outputs

    # Compare each pin with the tx_fclk edge that leaves with it
    # Data and clock leave on the same half_clk edge through the same DDR cell.
    # This is checked by the testbench's transmit alignment assertion in every
    # run, which fails when a pin changes away from an edge of its own tx_fclk.
    set_multicycle_path 0 -setup -rise_from [get_clocks half_clk] -rise_to [get_clocks tx_fclk$lane]
    set_multicycle_path 0 -setup -fall_from [get_clocks half_clk] -fall_to [get_clocks tx_fclk$lane]
    set_multicycle_path -1 -hold -rise_from [get_clocks half_clk] -rise_to [get_clocks tx_fclk$lane]
    set_multicycle_path -1 -hold -fall_from [get_clocks half_clk] -fall_to [get_clocks tx_fclk$lane]
}

# Host port, to the abutted CXL controller
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 470 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# AXI4-Lite, on axil_aclk from across the die
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports {axil_*ready axil_*valid axil_bresp* axil_rdata* axil_rresp*} -filter "direction == output"]
set outside [at_mean_arrival axil_aclk]
set_input_delay {*}$outside -max 1290 $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max 1290 $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# Test ports
# The chains are stitched after placement, one clock domain a chain, so
# scan_in and scan_out reach flops in functional mode too, where they carry
# nothing: scan_en is held low, so no flop takes its scan input. Each port is
# still timed against the clock at its end of the chain. scan_out keeps the
# tester's share of the shift mode, 30% of the period. scan_in takes 10%: the
# first flop of a receive lane's chain captures on the falling edge (falling-
# edge flops lead a chain, so that it shifts once a cycle without a lockup
# latch), and the lanes of the west end lie about 300 um from the test pins on
# the east edge, which half an rx_fclk period after a 30% budget does not
# leave (-84.3 ps in the sign-off of run 22bcb021ba5c; -17.9 ps after the
# tree's repair in runs/2026-12-21-grid-and-repair-trials.rst). In shift mode,
# where scan_in carries the pattern, the tester's 30% of 10 ns stands.
# Before stitching the ports reach no flop and take core_clk.
proc scan_port_clock {port} {
    set forward [expr {[get_property $port direction] eq "input"}]
    set away [expr {$forward ? "input" : "output"}]
    set back [expr {$forward ? "output" : "input"}]
    set nets [[[sta::get_port_pin $port] term] net]
    for {set step 0} {$step < 64 && [llength $nets]} {incr step} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $away"] {
            set cell [get_cells -of_objects $pin]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin] && [llength [get_property $clock_pin clocks]]} {
                return [lindex [get_property $clock_pin clocks] 0]
            }
            lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == $back"]]
        }
        set nets $next
    }
    return [get_clocks core_clk]
}
# The budget counts from the clock's mean arrival at its registers, as for
# the other ports, so the tree's latency is not taken out of it.
# The reference is found once for each clock, since finding it times every
# register of the clock.
set scan_references [dict create]
foreach port [get_ports {scan_in* scan_out*}] {
    set clock [scan_port_clock $port]
    set share [expr {[get_property $port direction] eq "input" ? 0.1 : 0.3}]
    set budget [expr {$share * [get_property $clock period]}]
    if {![dict exists $scan_references [get_name $clock]]} {
        dict set scan_references [get_name $clock] [at_mean_arrival [get_name $clock]]
    }
    set outside [dict get $scan_references [get_name $clock]]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max $budget $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max $budget $port
        set_output_delay {*}$outside -min 0 $port
    }
}

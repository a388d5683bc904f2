# Pistoia-HA sign-off limits

kind = "block"
kit = "asap7"

# planned size, twice the 50,000-cell estimate as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop at the slow corner, with the stated macro powers
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.5, fakeram7_64x28 = 0.4, fakeregfile_64x64 = 0.6, fakeregfile_128x64 = 0.6 }

# no crossing bound longer than one core_clk period
[timing]
max_delay_ns = 1.176

# functional clocks, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["half_clk*"]
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = ["rx_fclk*"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["tx_fclk*", "axil_aclk*"]
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.0706]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# receive lanes, data stable 350 ps either side of each rx_fclk edge at the pins
[[timing.port]]
name = ["rx*_data", "rx*_frame"]
modes = ["func"]
input_ns = [0.35, 0.9]
both_edges = true
against = "pin"

# transmit lanes, data within 120 ps of each tx_fclk edge at the pins
[[timing.port]]
name = ["tx*_data", "tx*_frame"]
modes = ["func"]
output_ns = [0.12, -0.12]
both_edges = true
against = "pin"

# host port to the abutted CXL controller
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AXI4-Lite, on half_clk, from across the die
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.29]
output_ns = [0.0, 1.29]

# tester budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload, within about 1% of the 51.2 and 54.4 Gb/s line rates
[[goal]]
figure = "bench_rx_gbps"
min = 50.6

[[goal]]
figure = "bench_tx_gbps"
min = 53.8

# outline at the 53% starting utilization: die 344.034 x 116.100 um
[[goal]]
figure = "die_area_um2"
max = 39943

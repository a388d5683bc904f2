# Pistoia-HA sign-off configuration
include = "signoff/pistoia_ha.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder, as make's BUILD, and the stage whose database is judged
# CI places the block and judges its outline on the placed database (-D layout=3_place).
[vars]
flow = "build/flow"
layout = "6_final"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/results/$layout.odb"
gds = "$flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# data ways
[[macro]]
name = "fakeram_256x128"

# tags, the kit ships an empty stub
[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

# MSHR tags, the kit's model has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# merge slots, the kit's model has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# scan chains, stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after global placement, so the synthesized netlist still ties scan_out low and leaves scan_in unread"

# Scan ports in functional mode, where the chains are stitched but carry nothing (scan_en is held low). The
# specification gives tester budgets for scan shift only. scan_out gets the same 30% of the period here;
# scan_in gets 10%, since the first flop of a receive lane's chain captures on the falling edge, half a period
# and about 300 um away from the test pins (constraints/func.sdc gives the figures).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 10.0]
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 30.0]

# Register responses, which the interface fixes at OKAY
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "the register unit answers every access with OKAY (Pistoia-HA interface, Registers)"

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wstrb", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "host_rsp_tag[7]", "host_rsp_last"]
reason = "registers are 32-bit words, so the two low address bits select nothing; axil_wstrb is ignored and no writable register is wider than four bits (Pistoia-HA interface, Registers); bit 7 of a response tag is set exactly on a write done, which host_rsp_write already gives; the block counts the four beats of read data itself, so host_rsp_last, which marks the last beat, is not read"

# Lane FIFO write pointers into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_rx[*].u_fifo.u_write_pointer.code"]
reason = "each lane FIFO's write pointer is a reflected Gray code, which changes one bit a write, and reaches core_clk through a two-stage synchroniser (Pistoia-HA specification, clocking)"

# Lane FIFO words, read on core_clk where the synchronised write pointer shows them written
[[crossing]]
scheme = "qualified"
from = ["g_rx[*].u_fifo.g_entry[*].entry_data"]
to = ["g_rx[*].u_fifo.data_beat_out", "g_rx[*].u_fifo.hdr_read", "g_rx[*].u_fifo.hdr_write", "g_rx[*].u_fifo.head"]
reason = "an entry is written on the lane clock and read on core_clk only once the synchronised Gray write pointer has passed it, and it is not written again before the read and free pointers return it"

# Lane resets, asserted at once on their clocks and synchronized both ways on core_clk
[[crossing]]
scheme = "reset"
from = ["rx*_rst_n"]
to = ["u_clock_reset.g_lane[*].u_lane_reset_sync.first_stage", "u_clock_reset.g_lane[*].assembly_reset_stages"]
reason = "each lane reset is asserted asynchronously on its lane clock and released there through a two-stage chain, and core_clk takes both its assertion and its release through a two-stage synchronizer, which sees every pulse of the minimum width (Pistoia-HA interface, Resets)"

# Core reset, asserted at once and released through chains on core_clk and the lane clocks
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.core_reset_stages", "u_clock_reset.g_lane[*].assembly_reset_stages", "u_clock_reset.g_lane[*].pointer_reset_stages"]
reason = "rst_n is asserted asynchronously and released through two-stage chains on core_clk and each lane clock"

# Lane pointer resets
[[crossing]]
scheme = "reset"
from = ["u_clock_reset.g_lane[*].pointer_reset_stages"]
reason = "the lane's pointer reset, released on the lane clock, resets the FIFO's write side and reaches core_clk only through a reset chain"

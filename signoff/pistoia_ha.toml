# Pistoia-HA sign-off configuration
include = "signoff/pistoia_ha.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder, as make's BUILD
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/results/6_final.odb"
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

# Scan ports in functional mode, where the chains are stitched but carry nothing. The specification gives
# tester budgets for scan shift only, so they get the same 30% of the period here.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

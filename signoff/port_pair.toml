include = "signoff/port_pair.limits.toml"
design = "designs/port_pair.json"

[files]
synth = "build/port_pair/1_synth.v"
odb = "build/port_pair/6_final.odb"
gds = "build/port_pair/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/port_pair.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/port_pair.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# The route-table RAM stands in the bench's rest of the tile
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Port budgets of the partition, derived in constraints/README.rst.
# One hardened block serves all four places, so each budget is the worst of them.
[[timing.port]]
name = "port0_*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "port1_*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "lookup_entry*"
input_ns = [0.0, 0.330]

[[timing.port]]
name = "lookup_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "request_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

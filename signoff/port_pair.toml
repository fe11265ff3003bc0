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

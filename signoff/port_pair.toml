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

# Inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["lookup_entry[11]", "lookup_entry[12]", "lookup_entry[13]", "lookup_entry[14]", "lookup_entry[15]", "lookup_entry[27]", "lookup_entry[28]", "lookup_entry[29]", "lookup_entry[30]", "lookup_entry[31]", "lookup_entry[32]", "lookup_entry[33]", "lookup_entry[34]", "lookup_entry[35]", "lookup_entry[36]", "lookup_entry[37]", "lookup_entry[38]", "lookup_entry[39]", "lookup_entry[40]", "lookup_entry[41]", "lookup_entry[42]", "lookup_entry[43]", "lookup_entry[44]", "lookup_entry[45]", "lookup_entry[46]", "lookup_entry[47]", "lookup_entry[48]", "lookup_entry[49]", "lookup_entry[50]", "lookup_entry[51]", "lookup_entry[52]", "lookup_entry[53]", "lookup_entry[54]", "lookup_entry[55]", "lookup_entry[56]", "lookup_entry[57]", "lookup_entry[58]", "lookup_entry[59]", "lookup_entry[60]", "lookup_entry[61]", "lookup_entry[62]", "room_two[0]", "room_two[1]", "room_two[6]", "room_two[7]"]
reason = "reserved bits of the route entry (11 to 15 and 27 to 62), and room_two of the terminal and global outputs (0, 1, 6, 7), which no packet enters a ring through; the top drives them, and one partition master serves every place"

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
input_ns = [-0.020, 0.580]
output_ns = [-0.020, 0.580]

[[timing.port]]
name = "port1_*"
input_ns = [-0.020, 0.580]
output_ns = [-0.020, 0.580]

[[timing.port]]
name = "lookup_entry*"
input_ns = [0.0, 0.330]

[[timing.port]]
name = "lookup_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "request_*"
output_ns = [0.0, 0.800]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

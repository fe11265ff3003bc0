include = "signoff/group_switch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/group_switch/1_synth.v"
odb = "build/group_switch/6_final.odb"
gds = "build/group_switch/6_flat.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/group_switch.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/group_switch.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Inputs that the configuration port does not read
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "AHB-Lite burst and protection signals carry nothing that a slave with single-word registers and no wait-state bursts needs, and htrans[0] only tells SEQ from NONSEQ, which such a slave treats alike"

# Memories, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The hardened partition
[[macro]]
name = "port_pair"
lef = "build/port_pair/port_pair.lef"
gds = "build/port_pair/6_final.gds"
lib = { slow = "build/port_pair/port_pair_SS.lib", fast = "build/port_pair/port_pair_FF.lib", typical = "build/port_pair/port_pair_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# Budgets the specification leaves to the project, with their reasons in constraints/README.rst
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The same link and configuration budgets hold in scan shift
[[timing.port]]
name = "term*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "global*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Runs beyond the twelve that design.json holds, on the same bench
[[extra_bench]]
top = "group_switch_tb"
files = ["tb/gsw_tb_pkg.sv", "tb/gsw_tb_link_sender.sv", "tb/gsw_tb_link_receiver.sv", "tb/gsw_tb_ahb_master.sv", "tb/group_switch_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=starvation +seed=1",
  "+test=reset_start +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=reset_start +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=reset_flit +seed=1",
  "+test=reset_low +seed=1",
  "+test=reset_disabled +seed=1",
  "+test=neighbour_reset +seed=1",
  "+test=pause_room +seed=1",
  "+test=pause_continuing +seed=1",
  "+test=pause_round_robin +seed=1",
  "+test=pause_idle +seed=1",
  "+test=ready_race +seed=1",
  "+test=accept_window +seed=1",
  "+test=reset_input_off +seed=1",
  "+test=reset_quiet +seed=1",
  "+test=reset_queued +seed=1",
  "+test=reset_twice +seed=1",
  "+test=reset_credit +seed=1",
  "+test=reset_grant +seed=1",
]

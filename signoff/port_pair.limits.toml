# Port-pair partition of the group switch tile: the specification's limits.
kind = "block"
kit = "asap7"

# Twice the partition's planned size of about 24,000 cells
cells = 48000

[limits]
# Static drop inside the partition; the top keeps 2.0% of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Partition outline at RTL freeze, sized for 54% utilization on M1 to M6
# (170.208 x 52.920 um)
[[goal]]
figure = "die_area_um2"
max = 9060

# Group switch tile, top level: the specification's limits.
kind = "block"
kit = "asap7"

# Twice the top level's own planned size of about 17,000 cells
cells = 34000

[limits]
# Static drop at the top; the partition keeps 1.0% of the 3% per rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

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

[[timing.port]]
name = "term*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "global*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port, and every port in scan shift: driver and load only
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput in flits per port per cycle, steady state
[[goal]]
figure = "bench_permutation_throughput"
min = 1.0

[[goal]]
figure = "bench_uniform_throughput"
min = 0.7

# Pin to pin, head flit, no contention
[[goal]]
figure = "bench_head_latency_cycles"
max = 11

# Tile outline at RTL freeze: two rows of partitions at 54% utilization,
# the 70 um strip and the 12 um channel (354.996 x 178.470 um)
[[goal]]
figure = "die_area_um2"
max = 63600

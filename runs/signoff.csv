name,figure,value
group_switch,bench_head_latency_cycles,11
group_switch,bench_permutation_throughput,1
group_switch,bench_uniform_throughput,0.8024
group_switch,synth_cells,18670
port_pair,bench_head_latency_cycles,11
port_pair,bench_permutation_throughput,1
port_pair,bench_uniform_throughput,0.8024
port_pair,cell_area_um2,3589.7
port_pair,core_area_um2,8778.79
port_pair,die_area_um2,9007.41
port_pair,excepted_endpoints,0
port_pair,exceptions,1
port_pair,hold_slack_ns,0.007255
port_pair,period_ns,1
port_pair,power_mw,40.839
port_pair,setup_slack_ns,-0.001001
port_pair,synth_cells,26604
port_pair,timed_endpoints,17520
port_pair,wire_length_um,173549

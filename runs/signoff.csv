name,figure,value
group_switch,bench_head_latency_cycles,11
group_switch,bench_permutation_throughput,1
group_switch,bench_uniform_throughput,0.7991
group_switch,cell_area_um2,3058.29
group_switch,core_area_um2,61899.9
group_switch,die_area_um2,63119
group_switch,excepted_endpoints,0
group_switch,exceptions,1
group_switch,hold_slack_ns,0.001424
group_switch,period_ns,1
group_switch,power_mw,183.797
group_switch,setup_slack_ns,0.016085
group_switch,synth_cells,20742
group_switch,timed_endpoints,16534
group_switch,wire_length_um,515702
port_pair,bench_head_latency_cycles,11
port_pair,bench_permutation_throughput,1
port_pair,bench_uniform_throughput,0.7991
port_pair,cell_area_um2,3611.77
port_pair,core_area_um2,8779.73
port_pair,die_area_um2,9006.94
port_pair,excepted_endpoints,0
port_pair,exceptions,1
port_pair,hold_slack_ns,0.008396
port_pair,period_ns,1
port_pair,power_mw,40.9028
port_pair,setup_slack_ns,0.010861
port_pair,synth_cells,26848
port_pair,timed_endpoints,17544
port_pair,wire_length_um,177583

# Partition constraints for the flat timing checks' bad-input cases, in ps and fF

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

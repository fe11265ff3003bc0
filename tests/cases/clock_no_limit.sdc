# Bad-input case constraints without a clock-path slew limit, in ps and fF

set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "func"}]

# Clock
create_clock -name clk -period [expr {$mode eq "shift" ? 10000 : 1000}] [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty 10 [get_clocks clk]

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk 100 [all_inputs -no_clocks]
set_output_delay -clock clk 100 [all_outputs]
set_load 10 [all_outputs]

# Port-pair partition constraints, in ps and fF

proc setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [setting SIGNOFF_MODE func]
set scan_en_free [setting SCAN_EN_FREE 0]
set drivers [setting SDC_DRIVERS 1]

# Clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock slew
# The tree is built to this at the slow corner, which keeps every clock pin
# under 60 ps at the typical corner.
set_max_transition 80 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue SRAMs have a typical view only, so they take 10%. Their checks
# are derated late only, since an early check derate would ease hold.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Held at 0 in func and at 1 in shift. The flow sets SCAN_EN_FREE to leave
# it free instead, because an ICG whose SE is held at 1 passes no clock in
# OpenSTA and hold repair would then miss the scan paths behind the gates.
if {!$scan_en_free} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without drivers, because write_timing_model
# would fold the clock driver's delay into every arc of the view.
if {$drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the partition's registers
# The figures are derived in the constraints README.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Links
# Any of the four placements must fit, so the global budget binds. The
# -min of -20 ps leaves hold margin for the top's part of the tree, which
# the partition cannot see (constraints README).
set link_inputs [get_ports {port*_rx_valid port*_rx_vc* port*_rx_head port*_rx_tail port*_rx_data* port*_tx_credit port*_tx_credit_vc* port*_tx_ready}]
set link_outputs [get_ports {port*_rx_credit port*_rx_credit_vc* port*_rx_ready port*_tx_valid port*_tx_vc* port*_tx_head port*_tx_tail port*_tx_data*}]
set_input_delay {*}$outside -max 580 $link_inputs
set_input_delay {*}$outside -min -20 $link_inputs
set_output_delay {*}$outside -max 580 $link_outputs
set_output_delay {*}$outside -min -20 $link_outputs

# Route-table read data
set table_inputs [get_ports lookup_entry*]
set_input_delay {*}$outside -max 330 $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs

# From top registers
set top_register_inputs [get_ports {lookup_ack* grant_valid* grant_vc* room_one* room_two* output_ready* xbar_out* port_enable* rst_n strap_pair*}]
set_input_delay {*}$outside -max 300 $top_register_inputs
set_input_delay {*}$outside -min 0 $top_register_inputs

# Into top logic in the same cycle
set lookup_outputs [get_ports {lookup_valid* lookup_dest*}]
set_output_delay {*}$outside -max 450 $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs
set request_outputs [get_ports {request_valid* request_drop* request_port* request_vc*}]
set_output_delay {*}$outside -max 800 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Into top registers
set top_register_outputs [get_ports {xbar_in* credit_valid* credit_vc* downstream_ready* event_framing* event_invalid* event_overflow*}]
set_output_delay {*}$outside -max 600 $top_register_outputs
set_output_delay {*}$outside -min 0 $top_register_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow leaves scan_en free (see above), which would time its paths at
# the functional period. scan_en only changes while the clock runs at the
# shift period, and sign-off's modes hold it constant, so the flow alone
# gives those paths the shift period.
if {$scan_en_free} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

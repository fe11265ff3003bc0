# Group switch tile constraints, in ps and fF

proc setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [setting SIGNOFF_MODE func]
set scan_en_free [setting SCAN_EN_FREE 0]
set clock_driver [setting SDC_CLOCK_DRIVER 1]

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

# Both SRAMs have a typical view only, so they take 10%. The queue SRAMs
# sit inside the partitions and count when the tile is timed flat. Their
# checks are derated late only, since an early check derate would ease hold.
foreach sram {fakeregfile_128x64 fakeram_256x64} {
    set cells [get_lib_cells */$sram]
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_check $cells
}

# Scan enable
# Held at 0 in func and at 1 in shift. The flow sets SCAN_EN_FREE to leave
# it free instead, because an ICG whose SE is held at 1 passes no clock in
# OpenSTA and hold repair would then miss the scan paths behind the gates.
if {!$scan_en_free} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$clock_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Links
foreach {prefix budget} {term 400 local_ 450 global 550} {
    set inputs [get_ports -filter "direction == input" ${prefix}*]
    set outputs [get_ports -filter "direction == output" ${prefix}*]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Configuration port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 500 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 500 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Reset and scan
# They enter at mid-west beside the configuration port, from the die's
# reset synchronizer and test controller on clk. rst_n goes into a single
# register. The scan data ports keep 100 ps less than the configuration
# port, because the partitions' scan pins lie at the die centre, about
# 180 um away.
set control_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow leaves scan_en free (see above), which would time its paths at
# the functional period. scan_en only changes while the clock runs at the
# shift period, and sign-off's modes hold it constant, so the flow alone
# gives those paths the shift period.
if {$scan_en_free} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Hand-off views of the routed partition, one corner a session

source [file dirname [info script]]/openroad.tcl

# The views are written without drivers on the ports, because
# write_timing_model would count the clock driver into every arc.
set ::SDC_DRIVERS 0
set ::clock_tree_built 1
read_db $out_dir/6_final.odb
read_timing_views
read_spef $out_dir/6_final.spef
read_constraints

# Published clock latency: the mean arrival at the registers from the clk pin
set latency [mean_clock_arrival clk]
set channel [open $out_dir/port_pair_clock_$corner.txt w]
puts $channel [format "clock_latency_ps %.1f" $latency]
close $channel
puts [format "views: clock latency %.1f ps at %s" $latency $corner]

# write_timing_model gives each input's setup and hold as one figure, found
# at the input slew of its session. With the ideal slew alone, the view was
# 52 to 83 ps optimistic where the top drove a pin at 221 ps (signoff-7,
# ready_q into the request registers), so that the top's repair left those
# nets slow. The view is written at four input slews, and
# lib_slew_tables.py joins the four into constraint tables indexed by the
# constrained pin's transition.
set slew_points {0 80 160 320}
set parts {}
foreach slew $slew_points {
    set_input_transition $slew [all_inputs -no_clocks]
    set part $out_dir/port_pair_${corner}_slew$slew.lib.tmp
    write_timing_model -library_name port_pair_$corner $part
    lappend parts $slew $part
}
set_input_transition 0 [all_inputs -no_clocks]
exec python3 [file dirname [info script]]/lib_slew_tables.py \
    $out_dir/port_pair_$corner.lib.tmp {*}$parts >@ stdout 2>@ stderr
foreach {slew part} $parts {
    file delete $part
}
file rename -force $out_dir/port_pair_$corner.lib.tmp $out_dir/port_pair_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/port_pair.lef
    write_sdc $out_dir/port_pair.sdc
    # A copy keeps its source's date, which left the netlist older than the
    # views' stamp, so that make wrote the slow views again on every call.
    file copy -force $out_dir/6_final.v $out_dir/port_pair.v
    file copy -force $out_dir/6_final.spef $out_dir/port_pair.spef
    file mtime $out_dir/port_pair.v [clock seconds]
    file mtime $out_dir/port_pair.spef [clock seconds]
}

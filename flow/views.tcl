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

write_timing_model -library_name port_pair_$corner $out_dir/port_pair_$corner.lib.tmp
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

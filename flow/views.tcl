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

# The abstract, the SDC and the netlist, before the constraints change below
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

# write_timing_model leaves out the timing derates: a view written with
# the SDC's derates, without them or with other figures is the same. At
# 160 ps of input slew, output_ready[5]'s setup then read 296.7 ps where
# the derated partition needs 328.8 ps, and its hold -43.6 ps where it needs
# -21.1 ps (signoff-7's partition). The view's constraints are the port's
# slack without derates taken from the period, so each constraint is moved
# by the port's slack without derates less its slack with them, both timed
# from an input delay of 0 at the same input slew.
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        set row {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend row [get_property $port $property]
        }
        dict set slacks [get_full_name $port] $row
    }
    return $slacks
}
set derated {}
foreach slew $slew_points {
    set_input_transition $slew $data_inputs
    dict set derated $slew [port_slacks $data_inputs]
}
unset_timing_derate
set corrections $out_dir/port_pair_${corner}_derates.tsv.tmp
set channel [open $corrections w]
puts $channel "# port slew constraint edge correction_ps (written by flow/views.tcl)"
foreach slew $slew_points {
    set_input_transition $slew $data_inputs
    dict for {name plain} [port_slacks $data_inputs] {
        set with [dict get $derated $slew $name]
        foreach kind {setup_rising setup_rising hold_rising hold_rising} edge {rise fall rise fall} \
            a $plain b $with {
            if {abs($a) > 1e6 || abs($b) > 1e6} continue
            puts $channel [format "%s %s %s %s %.5f" $name $slew $kind $edge [expr {$a - $b}]]
        }
    }
}
close $channel

# write_timing_model gives every output the latest clock latency of any
# register (224.5 ps at SS) and uses the one table for early and late
# arrivals: request_port[15], whose register is clocked at 197.9 ps, read
# 370.2 ps at 10 fF where the partition's late arrival is 343.5 ps and its
# early one 323.3 ps (signoff-7's partition). Each output's table is moved to
# the port's arrival without derates, as the top derates the arc itself:
# the late arrival in the slow and typical views, which time setup, and the
# early one in the fast view, which times hold. The slow view's hold and
# the fast view's setup through an output are then optimistic by the
# spread between the two arrivals, which flat timing covers.
set output_load 10.0
set_load $output_load [all_outputs]
set arrival_kind [expr {$corner eq "FF" ? "min" : "max"}]
set arrivals $out_dir/port_pair_${corner}_arrivals.tsv.tmp
set channel [open $arrivals w]
puts $channel "# port edge load_fF arrival_ps, $arrival_kind (written by flow/views.tcl)"
foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${arrival_kind}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        puts $channel [format "%s %s %.3f %.5f" [get_full_name $port] $edge $output_load $arrival]
    }
}
close $channel
exec python3 [file dirname [info script]]/lib_slew_tables.py \
    --corrections $corrections --output-arrivals $arrivals \
    $out_dir/port_pair_$corner.lib.tmp {*}$parts >@ stdout 2>@ stderr
file delete $corrections $arrivals
foreach {slew part} $parts {
    file delete $part
}
file rename -force $out_dir/port_pair_$corner.lib.tmp $out_dir/port_pair_$corner.lib


# Abstract and timing model of the placed partition, one corner a session

source [file dirname [info script]]/openroad.tcl

# The view is written without a driver on clk, because write_timing_model
# would count that cell's delay into every arc.
set ::SDC_CLOCK_DRIVER 0
open_stage $out_dir/3_place.odb
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/port_pair.lef
}
write_timing_model -library_name port_pair_$corner $out_dir/port_pair_$corner.lib

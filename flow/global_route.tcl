# Global route with repair on the routed estimates, at the slow and fast corners

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl

set ::clock_tree_built 1
read_db $out_dir/4_cts.odb
read_repair_views
read_constraints
if {$design eq "group_switch"} {
    source [file dirname [info script]]/link_nets.tcl
    foreach name [dict keys [partition_link_nets]] {
        set_dont_touch [get_nets $name]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_before_repair

# Repair on the routed estimates
repair_design {*}$route_repair_design_args
global_route -start_incremental
detailed_placement {*}$detailed_placement_args
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
if {![info exists route_repair_setup_args]} {
    set route_repair_setup_args {}
}
if {$route_repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$route_repair_setup_args \
        -max_utilization [expr {100 * $utilization_limit}]
}
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_limit}]
set_dont_use [get_lib_cells */HB*xp67*]
global_route -start_incremental
detailed_placement {*}$detailed_placement_args
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage 5_1_grt
source [file dirname [info script]]/worst_paths.tcl
report_worst_paths $out_dir/5_1_grt_paths.rpt 30
write_db $out_dir/5_1_grt.odb.tmp
file rename -force $out_dir/5_1_grt.odb.tmp $out_dir/5_1_grt.odb

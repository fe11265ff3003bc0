# Timing repair after the clock tree, at the slow and fast corners

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl

# The constraints are read again with the tree built, so that the clock is
# propagated and the port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_db $out_dir/4_1_cts.odb
read_repair_views
read_constraints
if {$design eq "group_switch"} {
    source [file dirname [info script]]/link_nets.tcl
    foreach name [dict keys [partition_link_nets]] {
        set_dont_touch [get_nets $name]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_stage 4_2_before_repair

# Setup, then hold
# The kit's hold buffers (HB*) are barred with the other xp cells, and are
# the cheapest delay per area, so hold repair may use them.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_utilization [expr {100 * $utilization_limit}]
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_limit}]
set_dont_use [get_lib_cells */HB*xp67*]

detailed_placement {*}$detailed_placement_args
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 > $out_dir/4_cts_skew.rpt
source [file dirname [info script]]/worst_paths.tcl
report_worst_paths $out_dir/4_cts_paths.rpt 30
write_db $out_dir/4_cts.odb.tmp
file rename -force $out_dir/4_cts.odb.tmp $out_dir/4_cts.odb

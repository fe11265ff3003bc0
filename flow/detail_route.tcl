# Detailed route

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl

read_db $out_dir/5_1_grt.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

detailed_route -output_drc $out_dir/5_2_route_drc.rpt -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out_dir/5_2_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
report_design_area
write_db $out_dir/5_2_route.odb.tmp
file rename -force $out_dir/5_2_route.odb.tmp $out_dir/5_2_route.odb

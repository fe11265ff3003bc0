# Fill, final database, netlist, parasitics and sign-off reports of a level

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl

set ::clock_tree_built 1
read_db $out_dir/5_3_eco.odb
read_repair_views
read_constraints

# Fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires that are already there. The placer needs fillers of
# every threshold flavour that the level uses.
set fillers {}
foreach flavour {RVT LVT SLVT} {
    if {$flavour ni $logic_flavours} continue
    set tag [flavour_tag $flavour]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF go out before extraction, which drops the router's patches.
write_db $out_dir/6_final.odb.tmp
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
file rename -force $out_dir/6_final.odb.tmp $out_dir/6_final.odb

# Parasitics
# The kit has one set of extraction rules, so every corner reads one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {SS TT FF} {
    file copy -force $out_dir/6_final.spef $out_dir/6_final_$corner.spef
}
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_final.spef
}

report_stage 6_final
report_clock_skew -digits 1 > $out_dir/6_final_skew.rpt
source [file dirname [info script]]/worst_paths.tcl
report_worst_paths $out_dir/6_final_paths.rpt 30

# Session setup shared by the OpenROAD stages

source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set_thread_count $::env(THREADS)

# The flow leaves scan_en free so that hold repair sees the scan paths.
set ::SCAN_EN_FREE 1

proc read_physical_views {} {
    global tech_lef lef_dir logic_flavours macro_names design out_dir
    read_lef $tech_lef
    foreach lef [cell_lefs $logic_flavours] {
        read_lef $lef
    }
    foreach macro $macro_names {
        read_lef $lef_dir/$macro.lef
    }
    if {$design eq "group_switch"} {
        read_lef $::env(PARTITION_LEF)
    }
}

# Standard cells are read first, so that the session works in ps and fF
# like the SDC. The SRAM views are in ns and pF.
proc read_timing_views {} {
    global corner logic_flavours lib_dir macro_names design platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [cell_libs $corner $logic_flavours] {
        read_liberty $lib
    }
    foreach macro $macro_names {
        read_liberty $lib_dir/$macro.lib
    }
    if {$design eq "group_switch"} {
        read_liberty $::env(PARTITION_LIB)
    }
}

# Slow and fast corners in one session, for repair after the tree. Views
# are never written from such a session, since its figures mix corners.
proc read_repair_views {} {
    global logic_flavours lib_dir macro_names design platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [cell_libs $corner $logic_flavours] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macro_names {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
        if {$design eq "group_switch"} {
            read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $::env(PARTITION_LIB)]
        }
    }
}

proc read_constraints {} {
    global design platform_dir dont_use_cells
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl

    # Clock nets are estimated on M5 instead of the platform's 51 ohm/um,
    # which is far above any layer that the tree will use.
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
}

# Read a stage's database with its timing views and constraints
proc open_stage {db} {
    read_db $db
    read_timing_views
    read_constraints
}

proc report_stage {name} {
    global out_dir
    set report $out_dir/$name.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    puts "$name: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

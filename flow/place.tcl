# Placement of either level

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl

open_stage $out_dir/2_2_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Port buffers
# At the top, a link port wired to a partition pin is buffered inside the
# partition, and a buffer at the port would land far from the die edge, so
# those nets are held during buffer_ports. Where such a net also feeds top
# logic (the rx_ready status bits), it is released again for repair.
set shared_link_nets {}
if {$design eq "group_switch"} {
    source [file dirname [info script]]/link_nets.tcl
    dict for {name partition_pins} [partition_link_nets] {
        set_dont_touch [get_nets $name]
        if {[llength [[[ord::get_db_block] findNet $name] getITerms]] > $partition_pins} {
            lappend shared_link_nets $name
        }
    }
}

# The level's own scan ports get their buffers when the chains are stitched.
set scan_port_nets {}
foreach port $scan_chain_ports {
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net ne "NULL"} {
            lappend scan_port_nets [$net getName]
        }
    }
}
set scan_port_nets [lsort -unique $scan_port_nets]
foreach name $scan_port_nets {
    set_dont_touch [get_nets $name]
}

buffer_ports -inputs -outputs -buffer_cell $buffer_cell
foreach name [concat $shared_link_nets $scan_port_nets] {
    unset_dont_touch [get_nets $name]
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
source [file dirname [info script]]/scan_stitch.tcl
estimate_parasitics -placement
report_stage 3_1_global
write_db $out_dir/3_1_global.odb

# Top taps on shared link nets
# A shared link net stays untouched between the partition's output and the
# tile's port, so its top loads get one buffer beside the partition pin,
# which repair may then buffer onwards. Left to repair, the tap stood about
# 100 um away, and the partition's output drove 36 fF at 327 ps of slew
# (signoff-8, local_b0_rx_ready and term0_rx_ready).
foreach name $shared_link_nets {
    set db_net [[ord::get_db_block] findNet $name]
    set location {}
    set loads {}
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "port_pair"} {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
        } elseif {[$iterm isInputSignal]} {
            lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$location eq "" || [llength $loads] == 0} {
        error "place: shared link net $name has no partition output or no top load"
    }
    puts [format "place: tap for %d top loads of %s at (%.1f, %.1f)" [llength $loads] $name {*}$location]
    insert_buffer -net $name -load_pins $loads -buffer_cell $buffer_cell -buffer_name link_tap -location $location
}

# Electrical repair
repair_design
report_stage 3_2_repair
write_db $out_dir/3_2_repair.odb

# Setup repair and legal placement
if {$repair_setup_at_placement} {
    repair_timing -setup -skip_pin_swap -max_utilization [expr {100 * $utilization_limit}]
}
detailed_placement
check_placement -verbose

# New buffers and resized cells need their supply pins joined
global_connect
estimate_parasitics -placement
report_stage 3_place
source [file dirname [info script]]/worst_paths.tcl
report_worst_paths $out_dir/3_place_paths.rpt 30
write_db $out_dir/3_place.odb.tmp
file rename -force $out_dir/3_place.odb.tmp $out_dir/3_place.odb

# Port-pair partition clock tree
#
# The tree starts at the clk pin on the north edge at the east corner. The
# queue SRAMs' clock pins are taken off before the tree is built, so the
# builder does not give them a macro tree of their own, and are then hung
# on the register tree beside them.

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_port_pair.tcl
source [file dirname [info script]]/clock_sinks.tcl

open_stage $out_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Queue SRAM clock pins off the tree
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}

# Register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets

# Queue SRAMs on the register tree
hang_on_register_tree $sram_clock_pins

detailed_placement
check_placement -verbose
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/4_1_cts_skew.rpt
report_stage 4_1_cts
write_db $out_dir/4_1_cts.odb.tmp
file rename -force $out_dir/4_1_cts.odb.tmp $out_dir/4_1_cts.odb

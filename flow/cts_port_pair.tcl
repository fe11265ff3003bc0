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

# Clock entry buffer
# The clk pin stands at the north edge's east corner, and the builder puts
# the tree's roots near the middle, 120 um of wire away. Driven over that
# wire from the top, the root buffer's input read 79.3 ps of clock slew at
# FF in flat timing (signoff-11), against the SDC's 80 ps. The builder takes
# the port as its root and gives that wire no buffer, so one goes in midway
# between the pin and the roots, which splits the wire in two.
set port_net [[$block findBTerm clk] getNet]
set roots {}
set root_x 0.0
set root_y 0.0
foreach iterm [$port_net getITerms] {
    lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [iterm_centre $iterm] x y
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
}
if {[llength $roots] == 0} {
    error "the clk pin drives no tree root"
}
set root_x [expr {$root_x / [llength $roots]}]
set root_y [expr {$root_y / [llength $roots]}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
set dbu [$block getDbUnitsPerMicron]
set entry_x [expr {($pin_x + $root_x) / 2.0 / $dbu}]
set entry_y [expr {($pin_y + $root_y) / 2.0 / $dbu}]
insert_buffer -net clk -load_pins $roots -buffer_cell $clock_root_buffer \
    -location [list $entry_x $entry_y] -buffer_name clock_entry
[[sta::sta_to_db_pin [lindex $roots 0]] getNet] setSigType CLOCK
puts [format "clock: entry buffer at (%.1f, %.1f), %.1f um from the pin, before %d tree roots" \
    $entry_x $entry_y [expr {(abs($pin_x / $dbu - $entry_x) + abs($pin_y / $dbu - $entry_y))}] [llength $roots]]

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

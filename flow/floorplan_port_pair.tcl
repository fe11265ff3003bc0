# Port-pair partition floorplan

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_port_pair.tcl

read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints

# Buffers from logic mapping
# ABC buffers high-fanout nets blind to placement. They are taken out here
# and repair_design buffers again once cells have positions.
remove_buffers

source [file dirname [info script]]/scan_connect.tcl

# Outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $placed_growth + $macro_area) / $utilization}]
set row_height 0.27
set core_height [expr {2 * $row_height * ceil(sqrt($core_area / $aspect_ratio) / (2 * $row_height))}]
set core_width [expr {$width_step * ceil($core_area / $core_height / $width_step)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Queue SRAMs
# Each port's pair sits in the middle band of its half, the two facing each
# other across the queue logic: lo mirrored (pins east), hi upright (pins west).
# The lower edge is kept on a 2.16 um step so that the M4 pins fall on tracks.
set sram_width 8.36
set sram_height 33.6
set sram_y [expr {2.16 * round(($die_height - $sram_height) / 2 / 2.16)}]
foreach port {0 1} {
    set pair_centre [expr {$die_width * (2 * $port + 1) / 4.0}]
    set placements [list \
        lo [expr {$pair_centre - $queue_gap / 2 - $sram_width}] MY \
        hi [expr {$pair_centre + $queue_gap / 2}] R0]
    foreach {part x orientation} $placements {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
            if {[string match "u_port${port}.*u_sram_${part}" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "expected one queue SRAM u_port${port} $part, found [llength $found]"
        }
        set x [expr {0.054 * round($x / 0.054)}]
        place_macro -macro_name [[lindex $found 0] getName] -location [list $x $sram_y] -orientation $orientation
        [lindex $found 0] setPlacementStatus FIRM
    }
}

# Keep-outs
# Rows are cut a halo away from every macro when the taps go in.

# Pins
# Link pins on the south edge (port 0 west, port 1 east), crossbar and
# route-table pins on the north edge, table read data at its middle, and
# the allocator pins, clock, reset, straps and scan at its east end. The order within a
# group follows the bit order, so the top can place its pins opposite.
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports $name] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}

proc place_pin_row {names edge x_start x_end} {
    global die_height pin_layer pin_size
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($x_end - $x_start) / $count}]
    if {$step < 0.096} {
        error "pins on $edge from $x_start to $x_end are too close ($step um)"
    }
    set inset [expr {[lindex $pin_size 1] / 2}]
    set y [expr {$edge eq "south" ? $inset : $die_height - $inset}]
    set index 0
    foreach name $names {
        set x [expr {$x_start + $step * ($index + 0.5)}]
        set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -placed_status
        incr index
    }
}

set half_width [expr {$die_width / 2}]
set allocator {}
foreach port {0 1} {
    set link {}
    foreach signal {rx_valid rx_vc rx_head rx_tail rx_data tx_credit tx_credit_vc tx_ready rx_credit rx_credit_vc rx_ready tx_valid tx_vc tx_head tx_tail tx_data} {
        set link [concat $link [bus_bits port${port}_$signal]]
    }
    set x_start [expr {$port * $half_width + $pin_edge_gap}]
    place_pin_row $link south $x_start [expr {$x_start + $half_width - 2 * $pin_edge_gap}]

    set crossbar [list lookup_valid\[$port\] lookup_ack\[$port\]]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend crossbar lookup_dest\[[expr {8 * $port + $bit}]\]
    }
    for {set bit 0} {$bit < 133} {incr bit} {
        lappend crossbar xbar_in\[[expr {133 * $port + $bit}]\] xbar_out\[[expr {133 * $port + $bit}]\]
    }
    if {$port == 0} {
        place_pin_row $crossbar north $pin_edge_gap [expr {$half_width - $shared_pin_span / 2}]
    } else {
        place_pin_row $crossbar north [expr {$half_width + $shared_pin_span / 2}] \
            [expr {$die_width - $control_pin_span - $allocator_pin_span}]
    }

    for {set vc 0} {$vc < 4} {incr vc} {
        set index [expr {4 * $port + $vc}]
        lappend allocator request_valid\[$index\] request_drop\[$index\]
        for {set bit 0} {$bit < 3} {incr bit} { lappend allocator request_port\[[expr {3 * $index + $bit}]\] }
        for {set bit 0} {$bit < 2} {incr bit} { lappend allocator request_vc\[[expr {2 * $index + $bit}]\] }
    }
    lappend allocator grant_valid\[$port\] grant_vc\[[expr {2 * $port}]\] grant_vc\[[expr {2 * $port + 1}]\]
    lappend allocator credit_valid\[$port\] credit_vc\[[expr {2 * $port}]\] credit_vc\[[expr {2 * $port + 1}]\]
    lappend allocator downstream_ready\[$port\] port_enable\[$port\]
    lappend allocator event_framing\[$port\] event_invalid\[$port\] event_overflow\[$port\]
}

# Allocator pins
# Both ports' requests, grants and credits, and the room and ready bits,
# sit at the east end beside the clock pin. That corner lies at the die's
# centre in all four placements, where the top keeps its allocator.
set allocator [concat $allocator [bus_bits room_one*] [bus_bits room_two*] [bus_bits output_ready*]]
place_pin_row $allocator north [expr {$die_width - $control_pin_span - $allocator_pin_span}] \
    [expr {$die_width - $control_pin_span}]
place_pin_row [bus_bits lookup_entry*] north [expr {$half_width - $shared_pin_span / 2}] \
    [expr {$half_width + $shared_pin_span / 2}]
set control [concat rst_n [bus_bits strap_pair*] scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
place_pin_row $control north [expr {$die_width - $control_pin_span}] [expr {$die_width - 2 * $pin_edge_gap}]
place_pin_row clk north [expr {$die_width - 2 * $pin_edge_gap}] [expr {$die_width - $pin_edge_gap}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pin [$bterm getName] has no place"
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out_dir/2_1_floorplan.odb
report_design_area

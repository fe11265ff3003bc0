# Group switch tile floorplan

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_group_switch.tcl

read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints

# Buffers from logic mapping
remove_buffers

source [file dirname [info script]]/scan_connect.tcl

# Outline
# Two rows of partitions against the north and south edges, the strip for
# the crossbar, allocator and route tables between them, and a channel
# between west and east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster port_pair]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set die_width [expr {0.054 * ceil((2 * ($partition_width + $side_margin) + $channel_width) / 0.054)}]
set die_height [expr {0.27 * ceil((2 * ($partition_height + $edge_margin) + $strip_height) / 0.27)}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" \
    $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
# The link edge of each faces the die edge and every clock pin lands near
# the centre.
set north_y [expr {$die_height - $edge_margin - $partition_height}]
set east_x [expr {$side_margin + $partition_width + $channel_width}]
set partitions [list \
    u_pair_term $side_margin $edge_margin R0 \
    u_pair_ring_b $east_x $edge_margin MY \
    u_pair_global $side_margin $north_y MX \
    u_pair_ring_a $east_x $north_y R180]
foreach {name x y orientation} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "port_pair"} {
        error "no port_pair instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation

    # place_macro puts a copy's pins on the M5 tracks, moving it by up to a pitch
    set clock_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    if {($pin_x - 12) % 48 != 0} {
        error "$name has its clock pin off the M5 tracks at [expr {$pin_x / $dbu}]"
    }
    $inst setPlacementStatus FIRM
}

# Route tables
# Each sits at one end of the strip, beside the two partitions it serves
# and clear of the crossbar buses, with its pins facing the strip's centre.
set table_width 16.72
set table_height 42.0
set table_y [expr {2.16 * round(($die_height - $table_height) / 2 / 2.16)}]
set tables [list \
    u_rt_west [expr {$table_inset}] MY \
    u_rt_east [expr {$die_width - $table_inset - $table_width}] R0]
foreach {name x orientation} $tables {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match "*${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one route table $name, found [llength $found]"
    }
    set x [expr {0.054 * round($x / 0.054)}]
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $table_y] -orientation $orientation
    [lindex $found 0] setPlacementStatus FIRM
}

# Link pins
# Every top port that is wired straight to a partition pin is placed on the
# die edge opposite that pin, on the same M5 track.
set link_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(term|local_|global)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterm ""
    foreach candidate [$net getITerms] {
        if {[[[$candidate getInst] getMaster] getName] eq "port_pair"} {
            set iterm $candidate
        }
    }
    if {$iterm eq ""} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set inset [expr {[lindex $pin_size 1] / 2}]
    if {[$box yMin] < $die_height * $dbu / 2} {
        set y $inset
    } else {
        set y [expr {$die_height - $inset}]
    }
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size $pin_size -placed_status
    incr link_count
}
puts "link pins placed opposite partition pins: $link_count"

# Clock, reset, configuration and scan at mid-west
set west_pins {}
foreach pattern {clk rst_n ahb_* scan_en scan_in* scan_out*} {
    foreach port [get_ports $pattern] {
        lappend west_pins [get_full_name $port]
    }
}
set west_pins [concat clk [lsearch -all -inline -not -exact [lsort -dictionary $west_pins] clk]]
set count [llength $west_pins]
set step 0.288
set y_start [expr {$die_height / 2 - $step * $count / 2}]
set index 0
foreach name $west_pins {
    set y [expr {0.012 + 0.048 * round(($y_start + $step * $index - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list [expr {[lindex $pin_size 1] / 2}] $y] \
        -pin_size [list [lindex $pin_size 1] [lindex $pin_size 0]] -placed_status
    incr index
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pin [$bterm getName] has no place"
    }
}

# Taps
# The partition halo reaches the die edge, so no row is left in the thin
# band between a partition and the edge.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out_dir/2_1_floorplan.odb
report_design_area

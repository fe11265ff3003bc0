# Timing and electrical ECO on the routed level, on extracted parasitics

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl
source [file dirname [info script]]/eco_procs.tcl

open_routed_level $out_dir/5_2_route.odb
set block [ord::get_db_block]
set start_time [clock seconds]
file delete -force $out_dir/5_3_eco_unrouted.odb

# Parasitics from the extraction session that ran before this one
read_level_parasitics $out_dir/5_3_before_eco.spef
report_stage 5_3_before_eco
set before [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
puts "5_3_before_eco: $before"
set violations [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin ||
    [dict get $before slew] + [dict get $before cap] + [dict get $before fanout] > 0 ||
    [info exists port_hold_margin]}]

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set old_cells [cell_placements $block]
set old_pins [net_pins $block]
global_route -start_incremental

# At the top, the partitions' branches are first balanced against the top's
# registers on the extracted tree
set clock_cells 0
if {$design eq "group_switch"} {
    source [file dirname [info script]]/eco_clock_group_switch.tcl
}
if {!$violations && $clock_cells == 0} {
    global_route -end_incremental
    file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
    puts "5_3_eco: every figure meets its margin, 5_3_eco.odb is a copy of 5_2_route.odb"
    exit
}

# Repair
# Slew and capacitance first, since repair at global route judged long nets
# on estimated wires, then setup and hold with the level's margins. The
# margins (the level's eco_repair_design_args) cover the change that
# rerouting the repaired nets brings.
if {![info exists eco_repair_design_args]} {
    set eco_repair_design_args {-slew_margin 10 -cap_margin 10}
}
repair_design {*}$eco_repair_design_args
# No buffer removal here: OpenROAD 26Q2 crashed in it (signal 11 in
# Resizer::stitchTrees) on a routed partition, and taking a buffer out of
# routed nets gains little in an ECO.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal \
    -max_utilization [expr {100 * $utilization_limit}]
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_limit}]

buffer_hold_leftovers 5_3_eco eco_hold

# Input ports under the level's port margin
# The level's port_hold_pattern, where it has one, picks the ports.
# One delay cell behind the port buffer serves every register that the
# port feeds, in up to three rounds. It stands at the centre of its loads,
# so that the port buffer drives the long wire from the edge. Beside the
# port buffer, an HB2xp67 drove 12 fF of wire at 276 ps of slew once the
# top was rerouted, and took an AHB-Lite input to -105.6 ps (signoff-6).
if {[info exists port_hold_margin]} {
    set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
    set port_cells 0
    set dbu [$block getDbUnitsPerMicron]
    foreach port [get_ports -filter "direction == input"] {
        set port_name [get_full_name $port]
        if {$port_name eq "clk"} continue
        if {[info exists port_hold_pattern] && ![regexp $port_hold_pattern $port_name]} continue
        for {set round 1} {$round <= 3} {incr round} {
            set port_net [get_nets [[[$block findBTerm $port_name] getNet] getName]]
            set port_loads [get_pins -of_objects $port_net -filter "direction == input"]
            if {[llength $port_loads] != 1} break
            set port_buffer [get_cells -of_objects $port_loads]
            if {![get_property [get_lib_cells -of_objects $port_buffer] is_buffer]} break
            set buffer_output [get_pins -of_objects $port_buffer -filter "direction == output"]
            set slack [get_property $buffer_output slack_min]
            if {$slack >= $port_hold_margin} break
            set loads [get_pins -of_objects [get_nets -of_objects $buffer_output] -filter "direction == input"]
            set loads [lmap pin $loads {expr {[get_property $pin slack_min] < $port_hold_margin ? $pin : [continue]}}]
            set net_name [get_full_name [get_nets -of_objects $buffer_output]]
            set sum_x 0
            set sum_y 0
            foreach pin $loads {
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set centre [list [expr {$sum_x / double([llength $loads]) / $dbu}] [expr {$sum_y / double([llength $loads]) / $dbu}]]
            puts [format "5_3_eco: %s at %.1f ps of hold, delay cell for %d loads at (%.1f, %.1f) (round %d)" \
                $port_name $slack [llength $loads] {*}$centre $round]
            insert_buffer -net $net_name -load_pins $loads -buffer_cell [get_name $hold_cell] -buffer_name eco_port_hold \
                -location $centre
            incr port_cells
        }
    }
    puts "5_3_eco: $port_cells delay cells behind input ports"
}
set_dont_use [get_lib_cells */HB*xp67*]

# Hold buffers on failing setup paths
# Hold repair takes a buffer's cost from the path's setup slack before the
# buffer's own wires exist, and it backs a buffer out only when the level's
# worst slack gets worse. In signoff-4 that left two HB4xp67 (290 ps at SS)
# on an AHB-Lite input that had 220 ps of setup slack without them. Each hold
# buffer on a path that now fails setup becomes the delay cell that gives it
# the most setup slack while hold still meets the margin.
set delay_masters {}
foreach name {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    lappend delay_masters [[ord::get_db] findMaster $name]
}
set swap_hold_margin $hold_margin
if {[info exists port_hold_margin]} {
    set swap_hold_margin [expr {max($hold_margin, $port_hold_margin)}]
}
# The paths are read first, since each swap retimes the level and frees them.
set suspects {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set output [get_full_name $pin]
        set inst [$block findInst [string range $output 0 [expr {[string last / $output] - 1}]]]
        if {$inst ne "NULL" && [string match HB*xp67_* [[$inst getMaster] getName]]} {
            dict set suspects [$inst getName] $output
        }
    }
}
set swapped {}
dict for {name output} $suspects {
    set inst [$block findInst $name]
    set original [$inst getMaster]
    set best $original
    set best_setup [get_property [get_pins $output] slack_max]
    foreach master $delay_masters {
        if {$master eq $original} continue
        $inst swapMaster $master
        set hold [get_property [get_pins $output] slack_min]
        set setup [get_property [get_pins $output] slack_max]
        if {$hold >= $swap_hold_margin && $setup > $best_setup} {
            set best $master
            set best_setup $setup
        }
    }
    $inst swapMaster $best
    if {$best ne $original} {
        dict set swapped $name 1
        puts [format "5_3_eco: %s from %s to %s, setup slack %.1f ps" $name [$original getName] \
            [$best getName] $best_setup]
    }
}
puts "5_3_eco: [dict size $swapped] hold buffers on failing setup paths swapped"

# Slew and capacitance again, where the level asks for it, since timing
# repair resizes drivers and adds loads after the first pass.
if {[info exists eco_final_repair_design_args]} {
    repair_design {*}$eco_final_repair_design_args
}

# Legalize the new and resized cells only
legalize_new_cells $block $old_cells

# Changed cells and nets
set new_cells [cell_placements $block]
# A threshold swap keeps the cell's footprint and pins, so its nets keep
# their wires. Only new, moved and resized cells free their nets.
proc footprint {placement} {
    lassign $placement master location orient
    return [list [regsub {_(R|L|SL)$} $master {}] $location $orient]
}
set changed_cells {}
set rerouted_cells {}
dict for {name placement} $new_cells {
    if {![dict exists $old_cells $name]} {
        dict set changed_cells $name 1
        dict set rerouted_cells $name 1
    } elseif {[dict get $old_cells $name] ne $placement} {
        dict set changed_cells $name 1
        if {[footprint [dict get $old_cells $name]] ne [footprint $placement]} {
            dict set rerouted_cells $name 1
        }
    }
}
set removed_cells 0
foreach name [dict keys $old_cells] {
    if {![dict exists $new_cells $name]} {
        incr removed_cells
    }
}
set added_cells [expr {[dict size $new_cells] - [dict size $old_cells] + $removed_cells}]
puts "5_3_eco: [dict size $changed_cells] cells new, resized or moved ($added_cells added, $removed_cells removed,\
    [expr {[dict size $changed_cells] - [dict size $rerouted_cells]}] threshold swaps in place)"

if {[dict size $changed_cells] == 0 && $removed_cells == 0} {
    global_route -end_incremental
    file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
    puts "5_3_eco: repair changed no cell, 5_3_eco.odb is a copy of 5_2_route.odb"
    exit
}

# Repair itself drops the wires of the nets that it changes, so those count
# as unrouted here, and the rest lose their wires if their pins moved.
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $old_pins $name]}]
    if {!$changed} {
        set pins {}
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            lappend pins $cell/[[$iterm getMTerm] getName]
            if {[dict exists $rerouted_cells $cell]} {
                set changed 1
            }
        }
        if {[lsort $pins] ne [dict get $old_pins $name]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "5_3_eco: $unrouted nets without wires after repair, wires of $rerouted more removed for rerouting"
# The incremental router reports congestion around the strip's centre as
# soon as setup repair buffers there (116 cells at the top stopped it with
# GRT-0116), since the routed wires around them stay. The detailed router
# clears that, and the passes below stop on any marker it leaves.
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_3_congestion.rpt

# The tree builder gives its root and gated-root nets double spacing. Where
# those nets reach a pin beside a rail, the routed wires keep the LEF's
# 18 nm, which the ECO's router then reads as 64 spacing markers on untouched
# clock nets that no pass can clear (signoff-5's partition, with clock nets
# on M4 and above). Sign-off holds these nets to the LEF's spacing too, so
# the rule is taken off before routing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
global_connect

# Route
# The detailed router runs in sessions of its own (eco_route.tcl, which make
# starts after this one), on the database written here. After DRT-1231 in
# signoff-6, a second detailed_route in the same session rerouted the whole
# top in 59 minutes, with 12,322 markers after its first pass, and the
# repaired nets came out with other wires than repair had timed.
write_db $out_dir/5_3_eco_unrouted.odb.tmp
file rename -force $out_dir/5_3_eco_unrouted.odb.tmp $out_dir/5_3_eco_unrouted.odb
puts "5_3_eco: [expr {[clock seconds] - $start_time}] s from the routed database to the repaired one"

# Hold and slew round on the rerouted top, on parasitics extracted after the
# routing ECO
#
# The routing ECO repairs hold on the wires extracted before it, and then
# its clock repeaters and rerouted nets move the capture clock of a few
# registers. In slew-probe-2 one scan path came out at -0.4 ps after the
# ECO had repaired it to the 5 ps margin. This session times the rerouted
# level on its own extraction, and where hold is under the round's margin
# it adds hold buffers and writes 5_3_eco_unrouted.odb for eco_route.tcl.
#
# Slew is judged here too. The routing ECO's repair_design sizes and
# buffers a net on its own Steiner estimate of the wire, and in signoff-15
# it left one net over the limit: place9263, a BUFx10 driving 73 crossbar
# select inputs over 38 um, whose routed tree (11.4 kOhm in all, 34 fF)
# gave its far loads 383 ps against 320 ps at SS, while the driver's own
# output slew was 68 ps. Each net with a load over the limit on the
# extracted wires has its loads split along the longer side of their box
# into groups of at most 16, each behind a BUFx4f at the group's centre.
# On signoff-15's database this left no pin over the limit, and the worst
# path through the net gained 130 ps (probe on 5_3_eco.odb with the final
# extraction). Clock nets are never changed here.

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl
source [file dirname [info script]]/eco_procs.tcl

open_routed_level $out_dir/5_3_eco.odb
set block [ord::get_db_block]
set start_time [clock seconds]
file delete -force $out_dir/5_3_eco_unrouted.odb

# Parasitics of the rerouted level
read_level_parasitics $out_dir/5_3_after_eco.spef
report_stage 5_3_after_eco
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "5_3_eco_hold: rerouted level at setup %.1f ps, hold %.1f ps" $before_setup $before_hold]

# Nets with a load pin over its slew limit, read from the STA's violator
# report. A report line that reads as a violation but names no pin stops the
# session, so that no violation is passed over unread.
proc slew_violation_nets {} {
    set report [sta::with_output_to_variable text {report_check_types -max_slew -violators}]
    set nets {}
    foreach line [split $text "\n"] {
        if {[string first VIOLATED $line] < 0} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            error "5_3_eco_hold: unread slew report line '$line'"
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            error "5_3_eco_hold: no pin $name for the slew report line '$line'"
        }
        dict incr nets [get_full_name [get_nets -of_objects $pin]]
    }
    return $nets
}

# The net's loads, sorted along the longer side of their box, go in equal
# groups of at most group_size behind one BUFx4f each, of the driver's
# threshold flavour, at the group's centre.
proc split_slow_net {block net_name group_size} {
    set dbu [$block getDbUnitsPerMicron]
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "5_3_eco_hold: net $net_name has [llength $driver] cell drivers"
    }
    set places {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend places [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set places [lsort -real -index $axis $places]
    set count [llength $places]
    set groups [expr {max(2, ($count + $group_size - 1) / $group_size)}]
    set flavour R
    regexp {_(R|L|SL)$} [get_property [get_cells -of_objects $driver] ref_name] -> flavour
    set cell BUFx4f_ASAP7_75t_$flavour
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $places [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set pins [lmap place $members {lindex $place 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 2}]] / [llength $members]}]
        puts [format "5_3_eco_hold: %s, %d loads behind a %s at (%.1f, %.1f)" $net_name [llength $pins] $cell $x $y]
        insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell -buffer_name eco_slew_split \
            -location [list $x $y]
    }
}

set slew_nets [slew_violation_nets]
puts "5_3_eco_hold: [sta::max_slew_violation_count] pins over their slew limit, on [dict size $slew_nets] nets"
if {$before_hold >= $hold_round_margin && [dict size $slew_nets] == 0} {
    puts "5_3_eco_hold: hold meets the round's $hold_round_margin ps and no pin is over its slew limit,\
        5_3_eco.odb stays as routed"
    exit
}
set old_cells [cell_placements $block]
global_route -start_incremental

# Slew
foreach net_name [dict keys $slew_nets] {
    if {[info exists ::untouched_nets] && $net_name in $::untouched_nets} {
        puts "5_3_eco_hold: link net $net_name left over its slew limit"
        continue
    }
    split_slow_net $block $net_name 16
}
puts [format "5_3_eco_hold: after the slew round, %d pins over their slew limit, setup %.1f ps, hold %.1f ps" \
    [sta::max_slew_violation_count] [sta::worst_slack -max] [sta::worst_slack -min]]

# Hold buffers
if {$before_hold < $hold_round_margin} {
    unset_dont_use [get_lib_cells */HB*xp67*]
    repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_limit}]
    buffer_hold_leftovers 5_3_eco_hold eco_hold_round
    set_dont_use [get_lib_cells */HB*xp67*]
    puts [format "5_3_eco_hold: after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Legalize the new and resized cells only
legalize_new_cells $block $old_cells

# Nets of new, resized or moved cells lose their wires
set changed_cells {}
dict for {name placement} [cell_placements $block] {
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $placement} {
        dict set changed_cells $name 1
    }
}
# Sign-off then judges the miss on the routed level as it is.
if {[dict size $changed_cells] == 0} {
    global_route -end_incremental
    puts "5_3_eco_hold: hold is [format %.1f $before_hold] ps and repair changed no cell, 5_3_eco.odb stays as routed"
    exit
}
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            odb::dbWire_destroy $wire
            incr rerouted
            break
        }
    }
}
puts "5_3_eco_hold: [dict size $changed_cells] cells new, resized or moved; $unrouted nets without wires,\
    wires of $rerouted more removed for rerouting"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_3_hold_congestion.rpt
global_connect

write_db $out_dir/5_3_eco_unrouted.odb.tmp
file rename -force $out_dir/5_3_eco_unrouted.odb.tmp $out_dir/5_3_eco_unrouted.odb
puts "5_3_eco_hold: [expr {[clock seconds] - $start_time}] s from the routed database to the repaired one"

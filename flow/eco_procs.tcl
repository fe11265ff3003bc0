# Procedures of the routing ECO and its hold round

set eco_flow_dir [file dirname [info script]]

# A routed level with both corners, its constraints and routing layers.
# At the top, the link nets wired straight to partition pins stay untouched.
proc open_routed_level {db} {
    global design eco_flow_dir min_routing_layer max_routing_layer clock_min_routing_layer routing_adjustments
    set ::clock_tree_built 1
    read_db $db
    read_repair_views
    read_constraints
    if {$design eq "group_switch"} {
        source $eco_flow_dir/link_nets.tcl
        set ::untouched_nets [dict keys [partition_link_nets]]
        foreach name $::untouched_nets {
            set_dont_touch [get_nets $name]
        }
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Extracted parasitics over a placement estimate
# The placement estimate goes first, so that every net which repair makes or
# changes is estimated. Left unannotated, a hold buffer's new output net had
# no wire at all, and the buffer was taken at 111 ps for the 168 ps that it
# had routed (signoff-4). The kit has one set of extraction rules, so both
# corners read one SPEF.
#
# The port budgets count from the register nearest the clock's mean
# arrival, which the constraints pick when they are read. Read before the
# parasitics, they took a register 10 ps off the extracted mean at FF
# (u_regs.stage_hi_q[14] in place of u_regs.count_q[1][8] in signoff-6), so
# they are read again. The output loads that they set are timed right only
# once the SPEF is read after them, so it is read once more.
proc read_level_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC_FILE)
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc cell_placements {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Hold repair can stop short of a few endpoints (RSZ-0064), such as a link
# input register clocked 29 ps after the mean in signoff-3 with 195 ps of
# setup slack. Each endpoint still under 0 gets a hold buffer in front of its
# pin, in up to four rounds. A partition pin on a link net is skipped and
# reported: the net runs straight from the die edge, and only the
# partition's own port budget can mend its hold (insert_buffer stopped the
# top's ECO there with RSZ-3017 in signoff-14).
proc buffer_hold_leftovers {stage buffer_name} {
    set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
    set untouched {}
    if {[info exists ::untouched_nets]} {
        set untouched $::untouched_nets
    }
    set skipped {}
    for {set round 1} {$round <= 4} {incr round} {
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            set net_name [get_full_name [get_nets -of_objects $pin]]
            if {$net_name in $untouched} {
                if {$net_name ni $skipped} {
                    puts "$stage: link net $net_name left with hold slack [get_property $path_end slack] at [get_full_name $pin]"
                    lappend skipped $net_name
                }
                continue
            }
            lappend endpoints $pin
        }
        if {[llength $endpoints] == 0} break
        foreach pin $endpoints {
            puts "$stage: hold buffer in front of [get_full_name $pin] (round $round)"
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -buffer_cell [get_name $hold_cell] -buffer_name $buffer_name
        }
    }
}

# Only new and resized cells move: the others are locked while the
# legalizer runs.
proc legalize_new_cells {block old_cells} {
    global detailed_placement_args
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name]} continue
        if {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement {*}$detailed_placement_args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

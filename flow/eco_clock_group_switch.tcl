# Partition branches balanced against the top's registers on the extracted tree
#
# Sourced by eco.tcl at the top, with the routed database, both corners and
# the extracted parasitics loaded and incremental global routing started.
# The tree stage balanced on its own global route, which the detailed
# router follows only roughly. Here each partition's registers (its clock
# pin plus the published latency) are brought to the top registers' mean at
# SS, with delay buffers ahead of the branch buffer when the partition is
# early, or ahead of the register tree when it is late.

set balance_tolerance 4.0
set branch_delay_cell [get_name [lindex [get_lib_cells */$branch_delay_buffer] 0]]
set tree_delay_cell [get_name [lindex [get_lib_cells */$tree_delay_buffer] 0]]
set dbu [$block getDbUnitsPerMicron]

set channel [open [file dirname $::env(PARTITION_LIB)]/port_pair_clock_SS.txt]
if {![regexp {clock_latency_ps\s+([-0-9.]+)} [read $channel] -> partition_latency]} {
    error "no clock_latency_ps in the partition's clock file"
}
close $channel

# The clock pin's arrival at SS midway between early and late, as the top's
# mean and the published latency are taken. The late arrival alone put the
# partitions 15 ps later than flat timing finds them (signoff-6). The
# session holds two corners, so the SS figure is read from the pin's paths
# by the arrival helper that the SDC brings along. The helper reads the
# pin's paths as they stand, so the arrivals are brought up to date first;
# without that, the delay buffers ahead of a branch changed nothing that
# it read (20 buffers on u_pair_global in a trial on signoff-6).
proc partition_register_arrival {name} {
    global partition_latency
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk SS]} {
        error "no SS clock arrival at $name/clk"
    }
    return [expr {[sta::time_sta_ui [dict get $arrivals clk SS]] + $partition_latency}]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "port_pair"} {
        lappend partitions [$inst getName]
    }
}
if {[llength $partitions] != 4} {
    error "expected 4 partitions, found [llength $partitions]"
}

# Clock nets with slow far loads
# The tree stage judges its nets on the placement estimate, and a few long
# upper nets came out of detailed routing over the SDC's 80 ps at their far
# loads (clock_macro_1/A at 92.5 ps and two crossbar clock gates at 88 ps in
# signoff-8, on nets of 60 to 85 um). The far loads of each such net move to
# a repeater of the root's size at their centre, or halfway to them where
# every load is far, so that each of the two nets carries about half the
# wire. A routed net is judged on its extracted wires, and a repeater's own
# nets, which are still estimated, against a lower target, since the
# estimate read 76.2 ps where the routed net read 92.5 ps.
set clock_slew_target 78.0
set clock_slew_estimate_target 62.0
set repeater_cell [get_name [lindex [get_lib_cells */$clock_root_buffer] 0]]
# A partition's clock pin lies 108 um from its outline's centre, so the
# pin's own shape is used, not its cell's.
proc pin_place {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_distance {pin_a pin_b} {
    lassign [pin_place $pin_a] x_a y_a
    lassign [pin_place $pin_b] x_b y_b
    return [expr {abs($x_a - $x_b) + abs($y_a - $y_b)}]
}
set repeater_nets {}
for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set repeated 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set driver [get_pins [[[$net getFirstOutput] getInst] getName]/[[[$net getFirstOutput] getMTerm] getName]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set worst 0.0
        set farthest 0.0
        foreach pin $loads {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            set farthest [expr {max($farthest, [pin_distance $driver $pin])}]
        }
        set target $clock_slew_target
        if {[dict exists $repeater_nets [$net getName]]} {
            set target $clock_slew_estimate_target
        }
        if {$worst <= $target} continue
        set far {}
        foreach pin $loads {
            if {[get_property $pin slew_max] > $target - 10.0 && [pin_distance $driver $pin] > $farthest / 2.0} {
                lappend far $pin
            }
        }
        if {![llength $far]} {
            puts [format "5_3_eco clock: %s at %.1f ps, no far loads to move" [$net getName] $worst]
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach pin $far {
            lassign [pin_place $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / double([llength $far])}]
        set centre_y [expr {$sum_y / double([llength $far])}]
        # Where every load is far, or the far loads lie close together
        # against their distance from the driver, the repeater goes halfway
        # to them, so that it splits the wire. At the centre of one far
        # load it left the whole wire on the driver's net (signoff-12).
        set spread 0.0
        foreach pin $far {
            lassign [pin_place $pin] x y
            set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
        lassign [pin_place $driver] x y
        set reach [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {[llength $far] == [llength $loads] || $spread < $reach / 2.0} {
            set centre_x [expr {($centre_x + $x) / 2.0}]
            set centre_y [expr {($centre_y + $y) / 2.0}]
        }
        set centre [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
        puts [format "5_3_eco clock: %s at %.1f ps over %d loads, repeater for %d far loads at (%.1f, %.1f) (round %d)" \
            [$net getName] $worst [llength $loads] [llength $far] {*}$centre $round]
        insert_buffer -net [$net getName] -load_pins $far -buffer_cell $repeater_cell -location $centre \
            -buffer_name eco_clock_repeater
        set repeater_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
        $repeater_net setSigType CLOCK
        dict set repeater_nets [$repeater_net getName] 1
        dict set repeater_nets [$net getName] 1
        incr clock_cells
        incr repeated
    }
    if {$repeated == 0} break
}
sta::worst_slack_cmd max
foreach name [dict keys $repeater_nets] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "5_3_eco clock: %s at %.1f ps after the repeaters" $name $worst]
}

# Early leaves of port registers
# The configuration registers sit at mid-west beside the clock's entry, and
# their leaves came out 21 to 32 ps before the mean of all sinks at SS
# (signoff-9), where the plan keeps registers on port paths within 25 ps of
# it. A leaf buffer whose registers are mostly port registers, and lie on
# average more than leaf_early_limit before the top registers' mean, gets a
# delay buffer ahead of it, in up to three rounds, while the last one
# brought it nearer. Leaves of other registers stay as they are: delaying
# every early leaf (69 of them, spread-probe-1) moved the allocator's and
# the crossbar's leaves too, and the ECO's setup repair then stopped 5 ps
# short of its margin.
set leaf_early_limit 12.0
# The same port registers as make check-port-registers counts
# (checks/flat_timing.tcl): keep the two definitions alike.
proc port_registers {} {
    set pattern {^(term|local_|global|ahb_)}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[regexp $pattern [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[regexp $pattern [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [$pin instance]] 1
    }
    return $registers
}
proc leaf_arrivals {port_registers} {
    lassign [::clock_arrival::measure clk] name pins means
    set times {}
    set ports {}
    dict for {pin corners} $pins {
        if {![dict exists $corners SS]} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set leaf [[$driver getInst] getName]
        dict lappend times $leaf [sta::time_sta_ui [dict get $corners SS]]
        dict incr ports $leaf [dict exists $port_registers [get_full_name [$pin instance]]]
    }
    set leaves {}
    dict for {leaf values} $times {
        if {2 * [dict get $ports $leaf] >= [llength $values]} {
            dict set leaves $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return [list [sta::time_sta_ui [dict get $means SS]] $leaves]
}
set port_register_names [port_registers]
lassign [leaf_arrivals $port_register_names] top_mean leaves
puts [format "5_3_eco clock: %d port registers, %d leaves mostly of port registers" \
    [dict size $port_register_names] [dict size $leaves]]
set leaf_steps {}
for {set round 1} {$round <= 3} {incr round} {
    set before {}
    dict for {name mean} $leaves {
        if {$mean >= $top_mean - $leaf_early_limit} continue
        if {[dict exists $leaf_steps $name]} {
            set step [dict get $leaf_steps $name]
            if {$step < 1.0 || $mean + $step / 2.0 >= $top_mean} continue
        }
        set leaf_input [get_pins $name/A]
        lassign [[$block findInst $name] getLocation] x y
        insert_buffer -net [get_full_name [get_nets -of_objects $leaf_input]] -load_pins $leaf_input \
            -buffer_cell $branch_delay_cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_clock_leaf
        [[[$block findInst $name] findITerm A] getNet] setSigType CLOCK
        dict set before $name $mean
        incr clock_cells
    }
    if {![dict size $before]} break
    lassign [leaf_arrivals $port_register_names] top_mean leaves
    dict for {name mean} $before {
        dict set leaf_steps $name [expr {[dict get $leaves $name] - $mean}]
        puts [format "5_3_eco clock: leaf %s from %.1f to %.1f ps, top registers at %.1f ps (round %d)" \
            $name $mean [dict get $leaves $name] $top_mean $round]
    }
}

# Port registers on shared leaves
# The step above moves only leaves that mostly drive port registers. In
# signoff-14 eight configuration registers on shared leaves came 40 ps
# before the mean of all sinks at SS in flat timing, and the east route
# table's clear_busy register 42 ps after it. A port register more than
# 16 ps before the top registers' mean gets a BUFx2 ahead of its clock
# pin, shared with the early port registers of its leaf, in up to three
# rounds, while half a step still brings it nearer. Ahead of a few
# registers a BUFx2 adds 24 to 32 ps at SS. A late one moves to the nearest
# leaf within 40 um that lies behind the same clock gate, or behind none
# where it has none, and whose registers lie within 12 ps of the mean.
set port_register_limit 16.0
set leaf_mean_limit 12.0
# The first clock gate above a clock net, or clk
proc clock_gate_above {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return clk
}
# Each sink's SS arrival, clock pin and register name, by the pin's name
proc sink_arrivals {} {
    lassign [::clock_arrival::measure clk] name pins means
    set sinks {}
    dict for {pin corners} $pins {
        if {![dict exists $corners SS]} continue
        dict set sinks [get_full_name $pin] [list [sta::time_sta_ui [dict get $corners SS]] \
            [sta::sta_to_db_pin $pin] [get_full_name [$pin instance]] $pin]
    }
    return [list [sta::time_sta_ui [dict get $means SS]] $sinks]
}
set register_steps {}
for {set round 1} {$round <= 3} {incr round} {
    lassign [sink_arrivals] top_mean sinks
    set groups {}
    set before {}
    dict for {pin sink} $sinks {
        lassign $sink arrival iterm register sta_pin
        if {![dict exists $port_register_names $register]} continue
        if {$arrival >= $top_mean - $port_register_limit} continue
        set step 24.0
        if {[dict exists $register_steps $pin]} {
            set step [dict get $register_steps $pin]
        }
        if {$step < 1.0 || $arrival + $step / 2.0 >= $top_mean} continue
        dict lappend groups [[$iterm getNet] getName] [list $iterm $sta_pin]
        dict set before $pin $arrival
    }
    if {![dict size $groups]} break
    dict for {net loads} $groups {
        set sum_x 0
        set sum_y 0
        set iterms {}
        set load_pins {}
        foreach load $loads {
            lassign $load iterm sta_pin
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend iterms $iterm
            lappend load_pins $sta_pin
        }
        set centre [list [expr {$sum_x / double([llength $iterms]) / $dbu}] [expr {$sum_y / double([llength $iterms]) / $dbu}]]
        insert_buffer -net [get_full_name [get_nets -of_objects [lindex $load_pins 0]]] -load_pins $load_pins \
            -buffer_cell $branch_delay_cell -location $centre -buffer_name eco_clock_port
        [[lindex $iterms 0] getNet] setSigType CLOCK
        incr clock_cells
    }
    lassign [sink_arrivals] top_mean sinks
    dict for {pin arrival} $before {
        set after [lindex [dict get $sinks $pin] 0]
        dict set register_steps $pin [expr {$after - $arrival}]
        puts [format "5_3_eco clock: port register %s from %.1f to %.1f ps, top registers at %.1f ps (round %d)" \
            $pin $arrival $after $top_mean $round]
    }
}
lassign [sink_arrivals] top_mean sinks
set leaf_times {}
dict for {pin sink} $sinks {
    set driver [[[lindex $sink 1] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaf_times [[$driver getInst] getName] [lindex $sink 0]
}
dict for {pin sink} $sinks {
    lassign $sink arrival iterm register
    if {![dict exists $port_register_names $register]} continue
    if {$arrival <= $top_mean + $port_register_limit} continue
    set own_leaf [[[$iterm getNet] getFirstOutput] getInst]
    set own_gate [clock_gate_above [$iterm getNet]]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    dict for {leaf times} $leaf_times {
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {abs($leaf_mean - $top_mean) > $leaf_mean_limit} continue
        set inst [$block findInst $leaf]
        if {$inst eq "NULL" || $inst eq $own_leaf} continue
        if {[clock_gate_above [[$inst findITerm Y] getNet]] ne $own_gate} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance <= 40.0 && ($nearest eq "" || $distance < $nearest_distance)} {
            set nearest $inst
            set nearest_distance $distance
            set nearest_mean $leaf_mean
        }
    }
    if {$nearest eq ""} {
        puts [format "5_3_eco clock: port register %s at %.1f ps, no leaf of its gate near the mean within 40 um" $pin $arrival]
        continue
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "5_3_eco clock: port register %s at %.1f ps moved to the leaf %s (%.1f ps, %.1f um away)" \
        $pin $arrival [$nearest getName] $nearest_mean $nearest_distance]
    incr clock_cells
}

# The latest partition sets the floor for the register tree
set top_mean [mean_clock_arrival clk SS]
set latest [tcl::mathfunc::max {*}[lmap name $partitions {partition_register_arrival $name}]]
puts [format "5_3_eco clock: top registers %.1f ps, latest partition registers %.1f ps" $top_mean $latest]
# The tap is the trunk's last net, which can lie behind a branch's delay
# buffers, since every partition got some in clock-4.
set tap_net [[[$block findInst clock_branch_[lindex $partitions 0]] findITerm A] getNet]
while {![string match clock_trunk_* [[[$tap_net getFirstOutput] getInst] getName]]} {
    set tap_net [[[[$tap_net getFirstOutput] getInst] findITerm A] getNet]
}
for {set count 0} {$top_mean < $latest - $balance_tolerance} {incr count} {
    if {$count == 10} {
        error "the register tree is still early after 10 delay buffers"
    }
    set loads {}
    foreach iterm [$tap_net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] || [string match clock_branch_* $cell]} continue
        lappend loads [get_pins $cell/[[$iterm getMTerm] getName]]
    }
    if {![llength $loads]} {
        error "the tap net [$tap_net getName] feeds no register tree"
    }
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] x y
    insert_buffer -net [$tap_net getName] -load_pins $loads -buffer_cell $tree_delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_clock_tree
    incr clock_cells
    set top_mean [mean_clock_arrival clk SS]
    puts [format "5_3_eco clock: register tree delayed, top registers at %.1f ps" $top_mean]
}

# Each early partition gets delay buffers ahead of its branch buffer while
# the next one brings it nearer the top's mean. Stopping only once it was
# within 4 ps below the mean left three partitions 8 to 14 ps late (eco-4),
# and every request path into the allocator launches from a partition.
# A BUFx2 ahead of the branch buffer adds 12 to 15 ps at SS (signoff-4).
# A delay buffer can overshoot: in signoff-14 one BUFx2 took each north
# partition from about 6 ps early to 11 ps late, and flat hold failed at
# two of their link inputs. Each new buffer takes the size, from the
# list below, that leaves the partition nearest the mean, and it is taken
# out again where none brings the partition nearer than it was without.
set branch_delay_masters {}
foreach master_name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R} {
    lappend branch_delay_masters [[ord::get_db] findMaster $master_name]
}
proc remove_delay_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}
foreach name $partitions {
    set step 12.0
    for {set count 0} {[partition_register_arrival $name] + $step / 2 < $top_mean} {incr count} {
        if {$count == 20} {
            error "$name is still early after 20 delay buffers"
        }
        set before [partition_register_arrival $name]
        set branch_input [get_pins clock_branch_$name/A]
        lassign [[$block findInst clock_branch_$name] getLocation] x y
        insert_buffer -net [get_full_name [get_nets -of_objects $branch_input]] -load_pins $branch_input \
            -buffer_cell $branch_delay_cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_clock_branch
        set buffer [[[[[$block findInst clock_branch_$name] findITerm A] getNet] getFirstOutput] getInst]
        set best [$buffer getMaster]
        set best_error [expr {abs([partition_register_arrival $name] - $top_mean)}]
        foreach master $branch_delay_masters {
            $buffer swapMaster $master
            set error [expr {abs([partition_register_arrival $name] - $top_mean)}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        $buffer swapMaster $best
        if {$best_error >= $top_mean - $before} {
            puts [format "5_3_eco clock: %s at %.1f ps, no delay buffer brings it nearer %.1f ps" $name $before $top_mean]
            remove_delay_buffer $buffer
            break
        }
        incr clock_cells
        set step [expr {[partition_register_arrival $name] - $before}]
        puts [format "5_3_eco clock: %s from %.1f to %.1f ps by a %s" $name $before \
            [partition_register_arrival $name] [$best getName]]
    }
    puts [format "5_3_eco clock: %s registers at %.1f ps, top registers at %.1f ps" $name \
        [partition_register_arrival $name] $top_mean]
}
puts "5_3_eco clock: $clock_cells clock cells added"

# Group switch tile clock tree
#
# A trunk of buffers carries clk from the port at mid-west to a tap at the
# die centre. The tap drives a branch to each partition clock pin and the
# register tree of the top, which the builder makes first and which is then
# moved from the port onto the tap. The route tables hang on that tree's
# leaves. Delay buffers on the short side bring the partitions' registers
# (branch arrival plus their published latency) level with the top's.

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_group_switch.tcl
source [file dirname [info script]]/clock_sinks.tcl

open_stage $out_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Midway between the early and the late arrival, as the mean that the
# partition publishes and the top's mean are taken. The late arrival alone
# put each partition's clock pin 15 ps later than flat timing finds its
# registers behind it (signoff-6: u_pair_term/clk at 208.5 and 239.1 ps
# early and late; flat, its registers at 421.3 ps, not 437.0).
proc pin_arrival {pin} {
    set pins [get_pins $pin]
    return [expr {([get_property $pins arrival_min_rise] + [get_property $pins arrival_max_rise]) / 2.0}]
}

# Partition and route-table clock pins off the tree
set partition_pins {}
set table_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        port_pair {
            set iterm [$inst findITerm clk]
            $iterm disconnect
            lappend partition_pins $iterm
        }
        fakeram_256x64 {
            set iterm [$inst findITerm clk]
            $iterm disconnect
            lappend table_pins $iterm
        }
    }
}
if {[llength $partition_pins] != 4 || [llength $table_pins] != 2} {
    error "expected 4 partition and 2 route-table clock pins"
}

# Register tree, built from the port
# It spans the strip from one route table to the other, and without a
# buffer every 40 um its longest nets gave 130 ps of clock slew.
set clock_buffer_distance 40
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets \
    -distance_between_buffers $clock_buffer_distance

# Route tables on chains of their own
# A route table lies up to 100 um beyond the nearest leaf, at the strip's
# end. Hung on a copy of that leaf (signoff-11), the east table's clock pin
# was the latest sink of all, 58 ps after the top registers' mean in flat
# timing at SS: its clock ran 118 um from a level-3 buffer, over that
# buffer's net of 12 loads, a repeater and the copy. Each table now gets a
# chain of its own: the first buffer beside the driver of a tree net, so
# that the shared net carries no long wire, the last 3 um in front of the
# table's clock pin, which loads its net with 31 fF, and at most a trunk
# step between buffers. The chain is tried on each net on the way up from
# the nearest leaf to the tree's root, on the placement estimate, and kept
# on the lowest net from which the table is not later than the registers'
# mean; with none, on the net that gives the earliest table. Delay buffers
# ahead of the chain then bring it level with the top's mean once the tree
# is balanced. On signoff-11's placement, at global route, the east table
# came 14.7 ps after the top registers' mean, not 59.5 ps, and its clock
# pin's slew fell from 103.4 to 23.5 ps (runs/route_table_chains.rst).
set table_chains {}
set chain_master [[ord::get_db] findMaster $clock_root_buffer]
set leaves [ungated_leaf_buffers]
if {[llength $leaves] == 0} {
    error "no ungated leaf buffer in the register tree"
}
proc build_chain {iterm net prefix} {
    global chain_master trunk_step dbu
    set block [ord::get_db_block]
    set driver [[$net getFirstOutput] getInst]
    lassign [iterm_centre $iterm] pin_x pin_y
    lassign [$driver getLocation] driver_x driver_y
    set toward [expr {$driver_x < $pin_x ? -1 : 1}]
    set end_x [expr {$pin_x + $toward * 3 * $dbu}]
    set start_x [expr {$driver_x - $toward * 2 * $dbu}]
    set length [expr {(abs($end_x - $start_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    set count [expr {$length <= 2 * $trunk_step / 3 ? 1 : 1 + int(ceil($length / $trunk_step))}]
    set feed $net
    set cells {}
    for {set index 1} {$index <= $count} {incr index} {
        if {$count == 1} {
            set fraction 0.5
        } else {
            set fraction [expr {($index - 1.0) / ($count - 1)}]
        }
        set buffer [odb::dbInst_create $block $chain_master ${prefix}_$index]
        $buffer setLocation [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
            [expr {round($driver_y + $fraction * ($pin_y - $driver_y))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${prefix}_net_$index]
        $feed setSigType CLOCK
        [$buffer findITerm Y] connect $feed
        lappend cells $buffer
    }
    $iterm connect $feed
    return [list $cells $length]
}
proc remove_chain {iterm cells} {
    $iterm disconnect
    foreach buffer $cells {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
set_propagated_clock [all_clocks]
foreach iterm $table_pins {
    set name [[$iterm getInst] getName]
    set prefix clock_table_[lindex [split $name .] 0]
    lassign [iterm_centre $iterm] pin_x pin_y
    set nearest ""
    foreach buffer $leaves {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    # The nets that the builder's tree buffers drive; its delay buffers and
    # repeaters above the tree give way to the trunk.
    set candidates {}
    set net [[$nearest findITerm A] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match clkbuf_* [$driver getName]]} break
        lappend candidates $net
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $candidates]} {
        error "no buffered net above the leaf [$nearest getName] for $name"
    }
    set chosen ""
    set earliest ""
    foreach net $candidates {
        lassign [build_chain $iterm $net $prefix] cells length
        estimate_parasitics -placement
        set arrival [pin_arrival $name/clk]
        set mean [mean_clock_arrival clk]
        remove_chain $iterm $cells
        puts [format "clock: %s from %s, %d buffers over %.1f um, at %.1f ps, registers at %.1f ps" \
            $name [$net getName] [llength $cells] $length $arrival $mean]
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
            set earliest [list $net $arrival]
        }
        if {$arrival <= $mean} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex $earliest 0]
    }
    lassign [build_chain $iterm $chosen $prefix] cells length
    dict set table_chains $name ${prefix}_1
    puts [format "clock: %s on a chain of %d buffers from %s" $name [llength $cells] [$chosen getName]]
}
unset_propagated_clock [all_clocks]

# Wide nets of leaf buffers
# Below two crossbar output gates the builder let one buffer drive all 16
# leaf buffers, over 66 um (signoff-6), and their inputs read 110 ps of
# slew at SS against the SDC's 80 ps. Where a clock buffer drives eight or
# more buffers over more than 40 um, the leaf buffers among its loads take
# the smallest clock buffer, whose input is a third of the largest's. A
# leaf drives registers and the builder's dummy loads (clkload*) alone.
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        # The builder's dummy loads (clkload*) are buffers without an output net.
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] < 8} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= 40} continue
    set swapped 0
    foreach inst $buffers {
        set leaf 1
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            set load_inst [$load getInst]
            if {![$load isOutputSignal] && ![string match SDFH* [[$load_inst getMaster] getName]] \
                && ![string match clkload* [$load_inst getName]]} {
                set leaf 0
            }
        }
        if {$leaf && [$inst getMaster] ne $leaf_master} {
            $inst swapMaster $leaf_master
            incr swapped
        }
    }
    puts [format "clock: %s drives %d buffers over %.1f um, %d leaf buffers now %s" [$net getName] \
        [llength $buffers] $span $swapped [$leaf_master getName]]
}

# Registers on upper nets
# The builder can leave a register on a net that also feeds buffers of the
# next level, where it sees that net's long wire and slew (69.5 ps at TT on
# a crossbar valid register in signoff-3). Each such register moves to the
# nearest sibling leaf, a buffer on the same net that drives registers.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend registers $iterm
        } elseif {[string match BUF* $master] && ![string match clkload* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    if {[llength $registers] == 0 || [llength $leaves] == 0} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts [format "clock: %s moved from %s to the leaf %s, %.1f um away" [[$iterm getInst] getName] \
            [$net getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    }
}

# Trunk from the port to the tap at the centre
set port_net [[$block findBTerm clk] getNet]
set tree_roots [$port_net getITerms]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set stages [expr {int(ceil(($centre_x - [$core xMin]) / ($trunk_step * $dbu)))}]
set tap_net $port_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {min([$core xMin] + $stage * $trunk_step * $dbu, $centre_x)}]
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
    $buffer setLocation [expr {round($x)}] [expr {round($trunk_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap_net
    set tap_net [odb::dbNet_create $block clock_trunk_net_$stage]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
}

# The register tree moves onto the tap
foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect $tap_net
}

# A repeater that the builder put on the wire from the port to the tree's
# root now hangs behind the tap, up to 100 um off the way (wire11065 at x 73
# um, between a tap at 177 um and a root at 139 um, in one trial). Each such
# repeater is removed and its loads move onto the tap.
while {1} {
    set repeater ""
    foreach iterm [$tap_net getITerms] {
        if {![$iterm isOutputSignal] && [string match wire* [[$iterm getInst] getName]]} {
            set repeater [$iterm getInst]
            break
        }
    }
    if {$repeater eq ""} break
    set repeater_net [[$repeater findITerm Y] getNet]
    set loads {}
    foreach iterm [$repeater_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    puts "clock: repeater [$repeater getName] removed, [llength $loads] loads on the tap"
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
}

# Chains below the tap
# The builder placed its delay buffers between the port and the register
# tree's first split on the way from the port. Driven from the tap, such a
# chain made a zig-zag: in signoff-5 the tap at x 176 um fed delaybuf_1_clk
# at 105 um, which fed 130 and then 154 um, where the split stood, and the
# router took 148 um for the tap's 80 um net. The register tree then sat
# 45 ps behind the gated groups at global route. Each chain of single-load
# buffers below the tap is spread evenly along the straight line from the
# die centre, where the tap's delay buffers go, to the buffer where it ends.
proc single_buffer_load {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return ""
    }
    return [lindex $loads 0]
}
foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set chain {}
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set next [single_buffer_load $inst]
        if {$next eq ""} break
        lappend chain $inst
        set inst $next
    }
    if {[llength $chain] == 0} continue
    lassign [$inst getLocation] end_x end_y
    set count [llength $chain]
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 1.0) / ($count + 1)}]
        [lindex $chain $index] setLocation [expr {round($centre_x + $fraction * ($end_x - $centre_x))}] \
            [expr {round($centre_y + $fraction * ($end_y - $centre_y))}]
    }
    puts [format "clock: chain %s of %d buffers straightened towards %s" [[lindex $chain 0] getName] $count [$inst getName]]
}

# Branches
set branch_master [[ord::get_db] findMaster $branch_buffer]
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [iterm_centre $iterm] x y
    set y [expr {$y < $centre_y ? $y + 2 * $dbu : $y - 2 * $dbu}]
    set buffer [odb::dbInst_create $block $branch_master clock_branch_$name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap_net
    set branch_net [odb::dbNet_create $block clock_branch_net_$name]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    $iterm connect $branch_net
}
detailed_placement {*}$detailed_placement_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel [open [file dirname $::env(PARTITION_LIB)]/port_pair_clock_SS.txt]
if {![regexp {clock_latency_ps\s+([-0-9.]+)} [read $channel] -> partition_latency]} {
    error "no clock_latency_ps in the partition's clock file"
}
close $channel
puts [format "clock: trunk of %d buffers, tap at %.1f ps, partition latency %.1f ps" \
    [expr {$stages + 1}] [pin_arrival clock_trunk_$stages/Y] $partition_latency]

# Balance
# First the register tree is delayed at the tap until the top registers
# reach the latest partition, then each early partition gets fine delay
# buffers ahead of its branch buffer. Neither side is revisited, so the
# two never chase each other.
proc partition_arrivals {} {
    global partition_pins partition_latency
    set arrivals {}
    foreach iterm $partition_pins {
        set name [[$iterm getInst] getName]
        dict set arrivals $name [expr {[pin_arrival $name/clk] + $partition_latency}]
    }
    return $arrivals
}

set tree_children {}
foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal] || [string match clock_branch_* [[$iterm getInst] getName]]} continue
    lappend tree_children [$iterm getInst]
}

set round 0
while {1} {
    estimate_parasitics -placement
    set top_mean [mean_clock_arrival clk]
    set latest [tcl::mathfunc::max {*}[dict values [partition_arrivals]]]
    puts [format "clock: top registers %.1f ps, latest partition registers %.1f ps" $top_mean $latest]
    if {$top_mean >= $latest - $branch_tolerance} break
    if {[incr round] > 20} {
        error "the register tree is still early after 20 delay buffers"
    }
    set loads {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal] || [string match clock_branch_* [[$iterm getInst] getName]]} continue
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -net [$tap_net getName] -load_pins $loads -buffer_cell $tree_delay_buffer \
        -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] -buffer_name clock_tree_delay
    detailed_placement {*}$detailed_placement_args
}

foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set count 0
    while {1} {
        estimate_parasitics -placement
        set arrival [dict get [partition_arrivals] $name]
        if {$arrival >= $top_mean - $branch_tolerance} break
        if {[incr count] > 20} {
            error "$name is still early after 20 delay buffers"
        }
        lassign [[$block findInst clock_branch_$name] getLocation] x y
        set branch_input [get_pins clock_branch_$name/A]
        insert_buffer -net [get_full_name [get_nets -of_objects $branch_input]] -load_pins $branch_input \
            -buffer_cell $branch_delay_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_branch_delay
        detailed_placement {*}$detailed_placement_args
    }
}
# Each early route table gets delay buffers ahead of its chain while the
# next one brings it nearer the top's mean
proc delay_table {name} {
    global table_chains branch_delay_buffer dbu
    set first [dict get $table_chains $name]
    lassign [[[ord::get_db_block] findInst $first] getLocation] x y
    set input [get_pins $first/A]
    insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
        -buffer_cell $branch_delay_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_table_delay
}
estimate_parasitics -placement
set top_mean [mean_clock_arrival clk]
dict for {name first} $table_chains {
    set step 12.0
    for {set count 0} {[pin_arrival $name/clk] + $step / 2 < $top_mean} {incr count} {
        if {$count == 20} {
            error "$name is still early after 20 delay buffers"
        }
        set before [pin_arrival $name/clk]
        delay_table $name
        detailed_placement {*}$detailed_placement_args
        estimate_parasitics -placement
        set step [expr {max(1.0, [pin_arrival $name/clk] - $before)}]
    }
}
set top_mean [mean_clock_arrival clk]
puts [format "clock: top registers at %.1f ps" $top_mean]
dict for {name first} $table_chains {
    puts [format "clock: %s/clk at %.1f ps" $name [pin_arrival $name/clk]]
}
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    puts [format "clock: %s/clk at %.1f ps, its registers at %.1f ps" $name [pin_arrival $name/clk] \
        [expr {[pin_arrival $name/clk] + $partition_latency}]]
}

# Balance at global route
# The strip's centre rows carry the crossbar's horizontal buses, and the
# router took the tree's upper nets up to 20 um aside and back (signoff-5:
# clknet_0_clk_regs, 70 um between its pins, 134 um routed). The top's
# registers came out 68 ps later at global route than on the placement
# estimate, the partitions' branches 10 ps. The design is routed globally
# here and the tree balanced again on those wires: the tap's subtrees
# against each other, the register tree against the latest partition, and
# each partition against the top's mean. Each round of delay buffers is
# routed incrementally before the next measurement.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match SDFH* $master]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# The mean register arrival below each of the tap's subtrees
proc subtree_means {children} {
    set owner {}
    foreach child $children {
        dict set owner [$child getName] [$child getName]
    }
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set path {}
        set current $inst
        set found ""
        while {1} {
            if {[dict exists $owner [$current getName]]} {
                set found [dict get $owner [$current getName]]
                break
            }
            lappend path [$current getName]
            set input [clock_input $current]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set current [$driver getInst]
        }
        if {$found eq ""} continue
        foreach name $path {
            dict set owner $name $found
        }
        dict lappend arrivals $found [pin_arrival [$inst getName]/CLK]
    }
    return [dict map {name values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Delay buffers ahead of the given input pins, {pin cell name} each, then
# one incremental route
proc insert_delays {requests} {
    global detailed_placement_args
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    global_route -start_incremental
    foreach request $requests {
        lassign $request pin cell name
        set pins [get_pins $pin]
        lassign [[[sta::sta_to_db_pin $pins] getInst] getLocation] x y
        insert_buffer -net [get_full_name [get_nets -of_objects $pins]] -load_pins $pins -buffer_cell $cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
    }
    detailed_placement {*}$detailed_placement_args
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# Subtrees: each early one gets delay buffers while the next one brings it
# nearer the latest
set steps {}
for {set round 0} {1} {incr round} {
    set means [subtree_means $tree_children]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock: global route, subtree means [dict map {name mean} $means {format %.1f $mean}]"
    set requests {}
    foreach child $tree_children {
        set name [$child getName]
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 15.0}]
        if {[dict get $means $name] + $step / 2 < $latest} {
            lappend requests [list $name/[[[clock_input $child] getMTerm] getName] $tree_delay_buffer clock_subtree_delay]
        }
    }
    if {![llength $requests]} break
    if {$round == 10} {
        error "the tap's subtrees are still apart after 10 rounds of delay buffers"
    }
    insert_delays $requests
    set after [subtree_means $tree_children]
    foreach request $requests {
        set name [lindex [split [lindex $request 0] /] 0]
        dict set steps $name [expr {max(1.0, [dict get $after $name] - [dict get $means $name])}]
    }
}

# The register tree against the latest partition
for {set round 0} {1} {incr round} {
    set top_mean [mean_clock_arrival clk]
    set latest [tcl::mathfunc::max {*}[dict values [partition_arrivals]]]
    puts [format "clock: global route, top registers %.1f ps, latest partition registers %.1f ps" $top_mean $latest]
    if {$top_mean >= $latest - $branch_tolerance} break
    if {$round == 10} {
        error "the register tree is still early after 10 delay buffers at global route"
    }
    set loads {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal] || [string match clock_branch_* [[$iterm getInst] getName]]} continue
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    global_route -start_incremental
    insert_buffer -net [$tap_net getName] -load_pins [get_pins $loads] -buffer_cell $tree_delay_buffer \
        -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] -buffer_name clock_tree_delay
    detailed_placement {*}$detailed_placement_args
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# Each early partition gets delay buffers while the next one brings it
# nearer the top's mean
set steps {}
for {set round 0} {1} {incr round} {
    set top_mean [mean_clock_arrival clk]
    set arrivals [partition_arrivals]
    set requests {}
    dict for {name arrival} $arrivals {
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 12.0}]
        if {$arrival + $step / 2 < $top_mean} {
            lappend requests [list clock_branch_$name/A $branch_delay_buffer clock_branch_delay]
        }
    }
    if {![llength $requests]} break
    if {$round == 20} {
        error "a partition is still early after 20 delay buffers at global route"
    }
    insert_delays $requests
    set after [partition_arrivals]
    foreach request $requests {
        set name [string range [lindex [split [lindex $request 0] /] 0] [string length clock_branch_] end]
        dict set steps $name [expr {max(1.0, [dict get $after $name] - [dict get $arrivals $name])}]
    }
}
# Each early route table the same way
set steps {}
for {set round 0} {1} {incr round} {
    set top_mean [mean_clock_arrival clk]
    set requests {}
    set before {}
    dict for {name first} $table_chains {
        set arrival [pin_arrival $name/clk]
        dict set before $name $arrival
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 12.0}]
        if {$arrival + $step / 2 < $top_mean} {
            lappend requests [list $first/A $branch_delay_buffer clock_table_delay]
        }
    }
    if {![llength $requests]} break
    if {$round == 20} {
        error "a route table is still early after 20 delay buffers at global route"
    }
    insert_delays $requests
    dict for {name first} $table_chains {
        if {[lsearch -index 0 $requests $first/A] >= 0} {
            dict set steps $name [expr {max(1.0, [pin_arrival $name/clk] - [dict get $before $name])}]
        }
    }
}
set top_mean [mean_clock_arrival clk]
puts [format "clock: global route, top registers at %.1f ps" $top_mean]
dict for {name first} $table_chains {
    puts [format "clock: global route, %s/clk at %.1f ps" $name [pin_arrival $name/clk]]
}
puts "clock: global route, subtree means [dict map {name mean} [subtree_means $tree_children] {format %.1f $mean}]"
dict for {name arrival} [partition_arrivals] {
    puts [format "clock: global route, %s registers at %.1f ps" $name $arrival]
}

check_placement -verbose
global_connect
report_clock_skew -digits 1 > $out_dir/4_1_cts_skew.rpt
report_stage 4_1_cts
write_db $out_dir/4_1_cts.odb.tmp
file rename -force $out_dir/4_1_cts.odb.tmp $out_dir/4_1_cts.odb

# Floorplan targets held against a placed database and the flow's settings

source [file dirname [info script]]/kit.tcl
set design $::env(DESIGN)
set database $::env(DATABASE)
source [file dirname [info script]]/settings_$design.tcl

if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef [cell_lefs $logic_flavours] {
        read_lef $lef
    }
    foreach macro $macro_names {
        read_lef $lef_dir/$macro.lef
    }
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name ($detail)"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc centre_x {box} { return [expr {([$box xMin] + [$box xMax]) / 2.0}] }
proc centre_y {box} { return [expr {([$box yMin] + [$box yMax]) / 2.0}] }

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins $bterm
}

# SDFH instances whose SE pin the net reaches through buffers
proc scan_enable_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                lappend found [$inst getName]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

# Routing layers
set layer_limit [dict get {port_pair M6 group_switch M7} $design]
judge routing_layers [expr {$max_routing_layer eq $layer_limit && $min_routing_layer eq "M2"}] \
    "flow routes $min_routing_layer to $max_routing_layer, the specification allows up to $layer_limit"
set high {}
foreach bterm [$block getBTerms] {
    foreach layer [pin_layers $bterm] {
        if {[layer_number $layer] > [layer_number $layer_limit]} { lappend high [$bterm getName] }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [layer_number [$layer getName]] > [layer_number $layer_limit]} {
                lappend high [$net getName]
            }
        }
    }
}
judge layers_used [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] pins or supply nets above $layer_limit"

# Keep-outs
# No cell may lie within the halo of a macro.
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x1 [expr {[$box xMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            incr intruders
        }
    }
}
judge keep_outs [expr {[llength $macros] > 0 && $intruders == 0 && $macro_halo >= 1.0}] \
    "$intruders cells within $macro_halo um of [llength $macros] macros"

if {$design eq "port_pair"} {
    # Utilization
    # The specification's 54% holds for the finished partition. A placed
    # database still lacks the tree and the hold buffers, so it only has to
    # leave them room.
    set utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
    if {[string match *6_final* $database]} {
        set window {52.5 55.5}
    } else {
        set window {47.0 54.0}
    }
    judge utilization [expr {$utilization_pct >= [lindex $window 0] && $utilization_pct <= [lindex $window 1] \
        && $utilization == 0.54}] \
        [format "%.1f%% of the core, allowed %.1f to %.1f at this stage, flow setting %.2f" $utilization_pct {*}$window $utilization]

    # Queue SRAMs
    # Four, each port's pair in the middle band of its own half, lo mirrored
    # and hi upright so that their pins face each other.
    set half [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set band [expr {0.1 * [$die dy]}]
    set wrong {}
    foreach macro $macros {
        set name [$macro getName]
        if {![regexp {u_port([01])\..*u_sram_(lo|hi)$} $name -> port part]} {
            lappend wrong "$name (unexpected)"
            continue
        }
        set box [$macro getBBox]
        set expected [expr {$part eq "lo" ? "MY" : "R0"}]
        set in_half [expr {$port == 0 ? [$box xMax] <= $half : [$box xMin] >= $half}]
        if {[$macro getOrient] ne $expected || !$in_half || abs([centre_y $box] - $middle) > $band} {
            lappend wrong "$name [$macro getOrient] at [format %.1f [um [$box xMin]]] [format %.1f [um [$box yMin]]]"
        }
    }
    judge macros [expr {[llength $macros] == 4 && [llength $wrong] == 0}] \
        "[llength $macros] queue SRAMs, misplaced: [join $wrong {, }]"

    # Pin sides
    set wrong {}
    foreach bterm $signal_pins {
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        set x [centre_x [[lindex [$bterm getBPins] 0] getBBox]]
        if {[regexp {^port([01])_} $name -> port]} {
            set in_half [expr {$port == 0 ? $x < $half : $x > $half}]
            if {$edge ne "south" || !$in_half} { lappend wrong $name }
        } elseif {$edge ne "north"} {
            lappend wrong $name
        }
        if {[pin_layers $bterm] ne "M5"} { lappend wrong "$name on [pin_layers $bterm]" }
    }
    set clock [$block findBTerm clk]
    set clock_x [centre_x [[lindex [$clock getBPins] 0] getBBox]]
    if {[pin_edge $clock] ne "north" || $clock_x < [$die xMax] - 0.05 * [$die dx]} {
        lappend wrong "clk not at the north-east corner"
    }
    judge pin_sides [expr {[llength $wrong] == 0}] \
        "[llength $signal_pins] pins, misplaced: [join [lrange $wrong 0 9] {, }]"
} else {
    # Partitions
    set expected {u_pair_term {R0 south west} u_pair_ring_b {MY south east} u_pair_global {MX north west} u_pair_ring_a {R180 north east}}
    set wrong {}
    set boxes {}
    dict for {name place} $expected {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend wrong "$name missing"
            continue
        }
        lassign $place orientation row side
        set box [$inst getBBox]
        dict set boxes $name $box
        set gap [expr {$row eq "south" ? [um [expr {[$box yMin] - [$die yMin]}]] : [um [expr {[$die yMax] - [$box yMax]}]]}]
        set west [expr {[centre_x $box] < ([$die xMin] + [$die xMax]) / 2.0}]
        if {[$inst getOrient] ne $orientation || $gap < 1.0 || $gap > 2.0 || $west != ($side eq "west")} {
            lappend wrong "$name [$inst getOrient] [format %.2f $gap] um from the $row edge"
        }
    }
    judge partitions [expr {[llength $wrong] == 0}] "misplaced: [join $wrong {, }]"

    if {[dict size $boxes] == 4} {
        set channel [um [expr {[[dict get $boxes u_pair_ring_b] xMin] - [[dict get $boxes u_pair_term] xMax]}]]
        judge channel [expr {$channel > 0 && $channel <= 12.05}] [format "%.3f um between west and east, at most 12" $channel]
    }

    # Route tables at the strip's ends
    set wrong {}
    foreach {name side} {u_rt_west west u_rt_east east} {
        set found 0
        foreach macro $macros {
            if {![string match "*${name}*" [$macro getName]]} continue
            set found 1
            set box [$macro getBBox]
            set west [expr {[centre_x $box] < ([$die xMin] + [$die xMax]) / 2.0}]
            set in_strip 1
            dict for {partition partition_box} $boxes {
                if {[$box yMin] < [$partition_box yMax] && [$box yMax] > [$partition_box yMin]} { set in_strip 0 }
            }
            set from_end [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
            if {$west != ($side eq "west") || !$in_strip || $from_end > 0.25 * [$die dx]} {
                lappend wrong [$macro getName]
            }
        }
        if {!$found} { lappend wrong "$name missing" }
    }
    judge route_tables [expr {[llength $wrong] == 0}] "misplaced: [join $wrong {, }]"

    # Pin sides
    set wrong {}
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    foreach bterm $signal_pins {
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        if {[regexp {^(term|local_b)} $name]} {
            if {$edge ne "south"} { lappend wrong $name }
        } elseif {[regexp {^(global|local_a)} $name]} {
            if {$edge ne "north"} { lappend wrong $name }
        } else {
            set y [centre_y [[lindex [$bterm getBPins] 0] getBBox]]
            if {$edge ne "west" || abs($y - $middle) > [$die dy] / 6.0} { lappend wrong $name }
        }
    }
    judge pin_sides [expr {[llength $wrong] == 0}] \
        "[llength $signal_pins] pins, misplaced: [join [lrange $wrong 0 9] {, }]"
}

# Scan
# Each chain is traced from its scan input port through buffers and scan
# flops to its scan output port. Every scan flop must lie on exactly one
# chain, have its SE on scan_en, and no chain may exceed the length limit.
set scan_chain_limit 650
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
judge scan_flops [expr {[dict size $scan_flops] > 0 && [llength $plain_flops] == 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] without scan"

set scan_enable "NULL"
if {[$block findBTerm scan_en] ne "NULL"} {
    set scan_enable [[$block findBTerm scan_en] getNet]
}
set off_enable 0
if {$scan_enable ne "NULL"} {
    set enabled {}
    foreach item [scan_enable_loads $scan_enable] { dict set enabled $item 1 }
}
dict for {name visits} $scan_flops {
    if {$scan_enable eq "NULL" || ![dict exists $enabled $name]} { incr off_enable }
}
judge scan_enable [expr {$off_enable == 0}] "$off_enable scan flops without scan_en on SE"

set chain_lengths {}
set broken {}
foreach port $scan_chain_ports {
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$port\] unconnected"
        continue
    }
    set net [$in_bterm getNet]
    set length 0
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend broken "chain $port splits or ends after $length flops"
            break
        }
        set item [lindex $next 0]
        if {[string match *dbBTerm* $item]} {
            if {[$item getName] ne "scan_out\[$port\]"} {
                lappend broken "chain $port ends on [$item getName]"
            }
            break
        }
        set name [[$item getInst] getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] > 0} {
            lappend broken "chain $port meets $name twice"
            break
        }
        dict incr scan_flops $name
        incr length
        set net [[[$item getInst] findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $port stops at $name"
            break
        }
    }
    lappend chain_lengths $length
}
set unchained 0
dict for {name visits} $scan_flops {
    if {$visits == 0} { incr unchained }
}
set longest [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
judge scan_chains [expr {[llength $broken] == 0 && [llength $chain_lengths] == [llength $scan_chain_ports] \
    && $unchained == 0 && $longest <= $scan_chain_limit}] \
    "lengths [join $chain_lengths { }], longest $longest of $scan_chain_limit, $unchained flops on no chain; [join [lrange $broken 0 4] {, }]"

if {$failures} {
    puts "floorplan: FAIL ($failures)"
    exit 1
}
puts "floorplan: PASS"

# Partition abstract against its layout and the top's floorplan

set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc stop {message} {
    puts "FAIL $message"
    puts "abstract: FAIL"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc readable {name} {
    set path [setting $name]
    if {![file readable $path]} {
        stop "$name $path is missing"
    }
    return $path
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# Partition facts
# MODE facts reads the routed partition and writes its outline, ports and,
# for each layer, the box that holds its wires, pins and cells.
set mode [setting MODE]
if {$mode eq "facts"} {
    set database [readable DATABASE]
    set facts [setting FACTS]
    read_db $database
    set block [ord::get_db_block]
    set extents [dict create]
    proc widen {layer box} {
        if {![dict exists $::extents $layer]} {
            dict set ::extents $layer $box
            return
        }
        lassign [dict get $::extents $layer] x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        dict set ::extents $layer [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }

    # Signal wires
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} continue
                    widen [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }

        # Supply straps and rails
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} continue
                widen [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Cells and macros, with their pins and obstructions by layer
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists layers([$master getName])]} {
            set names {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        lappend names [[$shape getTechLayer] getName]
                    }
                }
            }
            foreach shape [$master getObstructions] {
                if {[$shape getTechLayer] ne "NULL"} {
                    lappend names [[$shape getTechLayer] getName]
                }
            }
            set layers([$master getName]) [lsort -unique $names]
        }
        set box [$inst getBBox]
        foreach layer $layers([$master getName]) {
            if {[string match M* $layer]} {
                widen $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set channel [open $facts.new w]
    puts $channel "# Partition facts, written by checks/abstract.tcl from $database"
    set die [$block getDieArea]
    puts $channel "die [microns [$die dx]] [microns [$die dy]]"
    foreach bterm [$block getBTerms] {
        puts $channel "port [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
    }
    foreach layer [lsort [dict keys $extents]] {
        puts $channel "extent $layer [join [lmap value [dict get $extents $layer] {microns $value}]]"
    }
    puts $channel end
    close $channel
    file rename -force $facts.new $facts
    puts "abstract facts: [llength [$block getBTerms]] ports, wires on [lsort [dict keys $extents]]"
    exit 0
}
if {$mode ne "check"} {
    stop "MODE is $mode, not facts or check"
}

# Views
# The tech LEF, the kit's cells and SRAMs, and the partition abstract
set partition_lef [readable PARTITION_LEF]
set facts [readable FACTS]
set top_def [readable TOP_DEF]
set ::env(DESIGN) group_switch
source [file dirname [info script]]/../flow/kit.tcl
read_lef $tech_lef
foreach lef [cell_lefs $logic_flavours] {
    read_lef $lef
}
foreach macro $macro_names {
    read_lef $lef_dir/$macro.lef
}
read_lef $partition_lef
set db [ord::get_db]
set master [$db findMaster port_pair]
if {$master eq "NULL"} {
    stop "$partition_lef holds no macro port_pair"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

# Facts
set ports [dict create]
set extents [dict create]
set channel [open $facts]
set ended 0
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$line eq "end"} {
        set ended 1
        break
    }
    if {[regexp {^die (\S+) (\S+)$} $line -> die_width die_height]} continue
    if {[regexp {^port (\S+) (input|output|inout) (\S+)$} $line -> name direction kind]} {
        dict set ports $name [list $direction $kind]
    } elseif {[regexp {^extent (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> layer x0 y0 x1 y1]} {
        dict set extents $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } else {
        close $channel
        stop "unparsed line in $facts: $line"
    }
}
close $channel
if {!$ended || ![info exists die_width] || ![dict size $ports]} {
    stop "$facts is incomplete"
}

# Outline
set width [$master getWidth]
set height [$master getHeight]
if {$width != round($die_width * $dbu) || $height != round($die_height * $dbu)} {
    fail "abstract is [microns $width] x [microns $height] um, the routed partition $die_width x $die_height um"
} else {
    puts "PASS outline [microns $width] x [microns $height] um"
}

# Pin groups of the master, in the order that they lie along the north edge
# from west to east, as the specification places them
set groups {
    link {^port[01]_(rx|tx)_}
    crossbar {^(xbar_in|xbar_out|lookup_valid|lookup_dest|lookup_ack|lookup_entry)\[}
    allocator {^(request_valid|request_drop|request_port|request_vc|grant_valid|grant_vc|credit_valid|credit_vc|downstream_ready|event_framing|event_invalid|event_overflow|port_enable|room_one|room_two|output_ready)\[}
    control {^(rst_n|strap_pair\[|scan_en|scan_in\[|scan_out\[)}
    clock {^clk$}
}

proc group_of {name} {
    foreach {group pattern} $::groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return ""
}

# Shapes of a pin in the master's frame, as {layer x0 y0 x1 y1}
proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Pins against the partition's ports
set seen {}
set spans [dict create]
set bad_layer {}
set bad_edge {}
set unclassified {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend seen $name
    if {![dict exists $ports $name]} {
        fail "pin $name is not a port of the routed partition"
        continue
    }
    lassign [dict get $ports $name] direction kind
    set io [string tolower [$mterm getIoType]]
    set use [string tolower [$mterm getSigType]]
    if {$io ne $direction || ($kind in {power ground} && $use ne $kind)} {
        fail "pin $name is $io $use, the port $direction $kind"
    }
    set shapes [pin_shapes $mterm]
    if {![llength $shapes]} {
        fail "pin $name has no shape"
        continue
    }

    # Supply pins on M6 alone
    if {$kind in {power ground}} {
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        if {$layers ne "M6"} {
            fail "supply pin $name is on [join $layers {, }], not M6 alone"
        } else {
            puts "PASS supply pin $name: [llength $shapes] shapes on M6"
        }
        continue
    }

    # Signal pins on M5, on the edge of their group
    set group [group_of $name]
    if {$group eq ""} {
        lappend unclassified $name
        continue
    }
    set x 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne "M5"} {
            lappend bad_layer "$name on $layer"
        }
        set edge [expr {$y0 <= 0 ? "south" : ($y1 >= $height ? "north" : "inside")}]
        set expected [expr {$group eq "link" ? "south" : "north"}]
        if {$edge ne $expected} {
            lappend bad_edge "$name on the $edge edge, not $expected"
        }
        set x [expr {($x0 + $x1) / 2}]
    }
    dict lappend spans $group [list $x $name]
}
foreach name [dict keys $ports] {
    if {$name ni $seen} {
        fail "port $name of the routed partition has no pin in the abstract"
    }
}
foreach {list message} {
    unclassified "pins in no group of the specification"
    bad_layer "signal pins off M5"
    bad_edge "signal pins on the wrong edge"
} {
    set items [set $list]
    if {[llength $items]} {
        fail "[llength $items] $message, first [lrange $items 0 2]"
    }
}

# Order along the edges
# Link pins of port 0 lie in the west half, those of port 1 in the east.
# On the north edge the crossbar and lookup pins come first, then the
# allocator's within 24 um, then reset, straps and scan, and clk last at
# the east corner.
set half [expr {$width / 2}]
if {![dict exists $spans link]} {
    fail "no link pins"
} else {
    set misplaced 0
    foreach item [dict get $spans link] {
        lassign $item x name
        set port [string index $name 4]
        if {($port == 0 && $x >= $half) || ($port == 1 && $x < $half)} {
            fail "link pin $name at [microns $x] um is outside the half of port $port"
            incr misplaced
        }
    }
    if {!$misplaced} {
        puts "PASS link pins: [llength [dict get $spans link]], each in its port's half"
    }
}
set previous ""
foreach group {crossbar allocator control clock} {
    if {![dict exists $spans $group]} {
        fail "no $group pins"
        continue
    }
    set sorted [lsort -integer -index 0 [dict get $spans $group]]
    lassign [lindex $sorted 0] low low_name
    lassign [lindex $sorted end] high high_name
    if {$previous ne ""} {
        lassign $previous previous_group previous_high previous_name
        if {$low <= $previous_high} {
            fail "$group pin $low_name at [microns $low] um lies west of $previous_group pin $previous_name at [microns $previous_high] um"
        }
    }
    set previous [list $group $high $high_name]
    puts "PASS $group pins: [llength $sorted] from [microns $low] to [microns $high] um"
}
if {[dict exists $spans allocator]} {
    set xs [lmap item [dict get $spans allocator] {lindex $item 0}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {$span > 24 * $dbu} {
        fail "allocator pins span [microns $span] um, over 24 um"
    }
}
if {[dict exists $spans clock]} {
    set clock_x [lindex [dict get $spans clock] 0 0]
    if {$width - $clock_x > 2 * $dbu} {
        fail "clk at [microns $clock_x] um is [microns [expr {$width - $clock_x}]] um from the east corner, over 2 um"
    }
}

# Obstructions
# Each of M1 to M6 must be covered wherever the routed partition has
# metal on it, and nothing may be drawn above M6, which the top owns.
set obstructions [dict create]
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructions [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc covered {box rects} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect a0 b0 a1 b1
        foreach value [list $a0 $a1] {
            if {$value > $x0 && $value < $x1} { lappend xs $value }
        }
        foreach value [list $b0 $b1] {
            if {$value > $y0 && $value < $y1} { lappend ys $value }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect a0 b0 a1 b1
                if {$x > $a0 && $x < $a1 && $y > $b0 && $y < $b1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return [list $x $y]
            }
        }
    }
    return {}
}

foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![dict exists $extents $layer]} {
        puts "PASS $layer: the routed partition has nothing on it"
        continue
    }
    set box [dict get $extents $layer]
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set hole [covered $box $rects]
    if {[llength $hole]} {
        fail [format "%s: the routed partition has metal from (%s, %s) to (%s, %s) um, but no obstruction covers (%.3f, %.3f)" \
            $layer {*}[lmap value $box {microns $value}] [expr {[lindex $hole 0] / $dbu}] [expr {[lindex $hole 1] / $dbu}]]
    } else {
        puts "PASS $layer obstruction covers the partition's metal"
    }
}
set above {}
foreach layer [dict keys $obstructions] {
    if {[regexp {^M([0-9]+)$} $layer -> level] && $level > 6} {
        lappend above "obstruction on $layer"
    }
}
foreach mterm [$master getMTerms] {
    foreach shape [pin_shapes $mterm] {
        if {[regexp {^M([0-9]+)$} [lindex $shape 0] -> level] && $level > 6} {
            lappend above "pin [$mterm getName] on [lindex $shape 0]"
        }
    }
}
if {[llength $above]} {
    fail "[llength $above] shapes above M6, first [lindex $above 0]"
} else {
    puts "PASS nothing above M6"
}

# Top floorplan
# The die and the four copies as the routed top placed them
set channel [open $top_def]
set placements [dict create]
set in_components 0
set units ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} continue
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
        continue
    }
    if {$line eq "END COMPONENTS"} break
    if {$in_components && [regexp {^\s*- (\S+) port_pair \+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orientation]} {
        dict set placements $name [list $x $y $orientation]
    }
}
close $channel
if {$units eq "" || ![info exists die_x1]} {
    stop "$top_def has no units or die area"
}
if {$units != $dbu} {
    stop "$top_def is in $units units a micron, the LEF in $dbu"
}

# Copies and their places as the specification gives them
set expected_copies {u_pair_term {SW R0} u_pair_ring_b {SE MY} u_pair_global {NW MX} u_pair_ring_a {NE R180}}
set def_orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip abstract_check]
$block setDieArea [odb::new_Rect $die_x0 $die_y0 $die_x1 $die_y1]
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
set copies {}
dict for {name expected} $expected_copies {
    lassign $expected quarter orientation
    if {![dict exists $placements $name]} {
        fail "$top_def places no port_pair $name"
        continue
    }
    lassign [dict get $placements $name] x y def_orientation
    set placed [dict get $def_orientations $def_orientation]
    if {$placed ne $orientation} {
        fail "$name is placed $placed, the specification gives $orientation"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $placed
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set found [expr {[$box yMin] + [$box yMax] < 2 * $centre_y ? "S" : "N"}]
    append found [expr {[$box xMin] + [$box xMax] < 2 * $centre_x ? "W" : "E"}]
    if {$found ne $quarter} {
        fail "$name lies in the $found quarter, the specification gives $quarter"
    }
    lappend copies $inst
}
foreach name [dict keys $placements] {
    if {![dict exists $expected_copies $name]} {
        fail "$top_def places an unexpected copy $name"
    }
}

# Inside the die and apart
foreach inst $copies {
    set box [$inst getBBox]
    if {[$box xMin] < $die_x0 || [$box yMin] < $die_y0 || [$box xMax] > $die_x1 || [$box yMax] > $die_y1} {
        fail "[$inst getName] from ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]]) um leaves the die"
    }
}
for {set i 0} {$i < [llength $copies]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $copies]} {incr j} {
        set a [[lindex $copies $i] getBBox]
        set b [[lindex $copies $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $copies $i] getName] overlaps [[lindex $copies $j] getName]"
        }
    }
}

# Placed pins
# Every link pin of a copy faces the nearer die edge, within the edge
# margin and a pin length, and clk sits at the copy's corner nearest the
# die centre.
set edge_reach [expr {2 * $dbu}]
foreach inst $copies {
    set name [$inst getName]
    set box [$inst getBBox]
    set far 0
    set worst ""
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[group_of $pin] ne "link"} continue
        set pin_box [$iterm getBBox]
        set distance [expr {min([$pin_box yMin] - $die_y0, $die_y1 - [$pin_box yMax])}]
        if {$distance > $edge_reach} {
            incr far
            set worst $pin
        }
    }
    if {$far} {
        fail "$name: $far link pins lie over 2 um from the die edge, for example $worst"
    }
    set corner_x [expr {abs([$box xMin] - $centre_x) < abs([$box xMax] - $centre_x) ? [$box xMin] : [$box xMax]}]
    set corner_y [expr {abs([$box yMin] - $centre_y) < abs([$box yMax] - $centre_y) ? [$box yMin] : [$box yMax]}]
    set clock [$inst findITerm clk]
    if {$clock eq "NULL"} {
        fail "$name has no clk pin"
        continue
    }
    set clock_box [$clock getBBox]
    set distance [expr {hypot([$clock_box xCenter] - $corner_x, [$clock_box yCenter] - $corner_y)}]
    if {$distance > $edge_reach} {
        fail [format "%s: clk is %.2f um from the corner nearest the die centre" $name [expr {$distance / $dbu}]]
    } else {
        puts [format "PASS %s %s at (%s, %s) um, clk %.2f um from its centre corner" $name [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [expr {$distance / $dbu}]]
    }
}

if {$failures} {
    puts "abstract: FAIL"
    exit 1
}
puts "abstract: PASS"
exit 0

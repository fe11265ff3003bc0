# Supply shapes and cell positions for the strap drop (checks/ir_straps.py)
#
# With IR_LEVEL=top it writes the M6 and M7 wires and the M6 to M7 vias of
# VDD and VSS, the partitions' M6 supply pins as placed in each copy, and
# the outline of every cell. With IR_LEVEL=partition it writes the outline
# of every cell in partition coordinates. Make adds the database's digest.

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

# A master's rectangle in a placed instance, for the orientations that the
# floorplan uses
proc placed {orient place x0 y0 x1 y1} {
    set left [$place xMin]
    set bottom [$place yMin]
    set right [$place xMax]
    set top [$place yMax]
    switch $orient {
        R0 { return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
        MX { return [list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}]] }
        MY { return [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]] }
        R180 { return [list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}]] }
        default { fail "orientation $orient" }
    }
}

proc fail {message} {
    puts "ir_straps: FAIL $message"
    exit 1
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set channel [open $::env(IR_SHAPES).tmp w]
puts $channel "source [file normalize $::env(IR_DB)]"
set die [$block getDieArea]
puts $channel "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# Cell outlines
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $channel "cell [string map {\\ {}} [$inst getName]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    incr cells
}
if {$cells == 0} {
    fail "$::env(IR_DB) has no cells"
}

if {$::env(IR_LEVEL) eq "top"} {
    set counts {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "no net $net_name"
        }

        # Straps and vias
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set cuts 0
                    set lower ""
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {[$layer getType] eq "CUT"} {
                            incr cuts
                            set cut [$layer getName]
                        }
                    }
                    if {$cut ne "V6"} continue
                    puts $channel "via $net_name [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]] $cuts"
                    dict incr counts $net_name.via
                } else {
                    set layer [[$sbox getTechLayer] getName]
                    if {$layer ni {M6 M7}} continue
                    puts $channel "wire $net_name $layer [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]"
                    dict incr counts $net_name.$layer
                }
            }
        }

        # Partition supply pins, placed
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne "port_pair"} continue
            set orient [$inst getOrient]
            set place [$inst getBBox]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne "M6"} continue
                    lassign [placed $orient $place [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                    puts $channel "pin $net_name [string map {\\ {}} [$inst getName]] [um $x0] [um $y0] [um $x1] [um $y1]"
                    dict incr counts $net_name.pin
                }
            }
        }
    }
    foreach key {VDD.M7 VDD.via VDD.pin VSS.M7 VSS.via VSS.pin} {
        if {![dict exists $counts $key]} {
            fail "no $key shapes"
        }
    }

    # Partition copies
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "port_pair"} continue
        set box [$inst getBBox]
        puts $channel "copy [string map {\\ {}} [$inst getName]] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
    puts "ir_straps: $cells cells, [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]"
} else {
    puts "ir_straps: $cells cells"
}

close $channel
file rename -force $::env(IR_SHAPES).tmp $::env(IR_SHAPES)

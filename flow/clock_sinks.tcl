# Clock-tree helpers shared by the clock-tree stages of both levels

# Every buffer that drives register clock pins directly, with no clock gate
# between it and the clock port
proc ungated_leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {[dict exists $leaves [$buffer getName]]} continue
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        if {[clock_path_gated $buffer]} continue
        dict set leaves [$buffer getName] $buffer
    }
    return [dict values $leaves]
}

proc clock_path_gated {inst} {
    while {1} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each macro clock pin on the nearest ungated leaf of the register tree,
# so the macros are clocked with the registers around them.
set clone_count 0
proc hang_on_register_tree {pins} {
    set leaves [ungated_leaf_buffers]
    if {[llength $leaves] == 0} {
        error "no ungated leaf buffer in the register tree"
    }
    foreach iterm $pins {
        lassign [iterm_centre $iterm] x y
        set best ""
        set best_distance 0
        foreach buffer $leaves {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        # The leaf is copied next to the pin, on the same input net, so the
        # pin gets the leaf's arrival without loading the leaf. An SRAM clock
        # pin on the leaf itself pushed its registers' clock slew to 100 ps.
        set name clock_macro_[incr ::clone_count]
        set source [odb::dbInst_create [ord::get_db_block] [$best getMaster] $name]
        $source setLocation [expr {round($x)}] [expr {round($y)}]
        $source setPlacementStatus PLACED
        [$source findITerm A] connect [[$best findITerm A] getNet]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $net setSigType CLOCK
        [$source findITerm Y] connect $net
        $iterm connect [[$source findITerm Y] getNet]
        puts [format "clock: %s/%s on %s, leaf %s %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$source getName] [$best getName] [expr {$best_distance / 1000.0}]]
    }
}

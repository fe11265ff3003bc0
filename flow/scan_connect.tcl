# Scan enable on every scan flop, sourced by the floorplan of each level
#
# Synthesis ties SE and SI low, so that its netlist equals the RTL. Here SE
# moves to scan_en, and SI is left open until the chains are stitched by
# location after global placement. A tie cell left without loads goes.

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable_net
}

set scan_flops 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pin {SE SI} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend tie_nets $net
            $iterm disconnect
        }
    }
    [$inst findITerm SE] connect $scan_enable_net
    incr scan_flops
}

foreach net [lsort -unique $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach inst $drivers {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "SE or SI of a scan flop was driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "scan: $scan_flops flops on scan_en"

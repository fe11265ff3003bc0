# Scan chains by location, sourced by placement after global placement
#
# The level's flops are cut into vertical stripes of equal count, one chain
# a stripe, and each stripe is walked from north to south in bands, west to
# east and back. Each scan port gets a buffer of its own at its pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(2.16 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set chain_count [llength $scan_chain_ports]
set flop_count [llength $flops]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_port_buffer {bterm name} {
    global block buffer_cell
    set master [[ord::get_db] findMaster $buffer_cell]
    set inst [odb::dbInst_create $block $master $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Release a tie net that held an output port low in the RTL. One that still
# ties other pins is renamed if it carries a scan port's name, since the
# netlist would otherwise show it as that port. Several tied ports can share
# the net, which then keeps the name of whichever port it was first.
proc release_tie {net port_name} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            if {[string match {scan_out*} [$net getName]]} {
                $net rename scan_tie_[regsub -all {[^0-9]} [$net getName] {}]
            }
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "scan output was driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

set report [open $out_dir/scan_chains.txt.tmp w]
puts $report "# Scan chains of $design, written by flow/scan_stitch.tcl"
puts $report "# chain K IN_PORT OUT_PORT COUNT, then COUNT flops from IN_PORT to OUT_PORT"
puts $report "# Every SDFH stage inverts, since the cell has only QN."

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [lindex $scan_chain_ports $chain]
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

    # Bands from north to south, alternating direction
    set bands {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        dict lappend bands [expr {$y / $band_height}] $flop
    }
    set order {}
    set west_to_east 1
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {!$west_to_east} {
            set row [lreverse $row]
        }
        foreach flop $row {
            lappend order [lindex $flop 0]
        }
        set west_to_east [expr {!$west_to_east}]
    }

    # Scan input and its buffer
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "scan port $port missing"
    }
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_bterm connect $in_net
    }
    set in_buffer [scan_port_buffer $in_bterm scan_in_buffer_$port]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_chain_${port}_in]
    [$in_buffer findITerm Y] connect $previous

    # Links
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] scan_chain_${port}_$index]
        incr index
    }

    # Scan output and its buffer
    set tie_net [$out_bterm getNet]
    if {$tie_net ne "NULL"} {
        $out_bterm disconnect
        release_tie $tie_net [$out_bterm getName]
    }
    set out_buffer [scan_port_buffer $out_bterm scan_out_buffer_$port]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block scan_chain_${port}_out]
    [$out_buffer findITerm Y] connect $out_net
    $out_bterm connect $out_net

    puts $report "chain $port scan_in\[$port\] scan_out\[$port\] [llength $order]"
    foreach inst $order {
        puts $report [$inst getName]
    }
    puts "scan: chain $port with [llength $order] flops"
}
close $report
file rename -force $out_dir/scan_chains.txt.tmp $out_dir/scan_chains.txt

# Detailed routing of the repaired level, in sessions of its own
#
# eco.tcl writes 5_3_eco_unrouted.odb, in which the nets that repair changed
# have no wires and new guides. Make runs this script on it, up to three
# sessions. The router can stop with DRT-1231 (a pin without access point)
# on a net that repair did not touch, as on a scan enable net of the top in
# signoff-6 and eco-6. A second detailed_route in the same session then
# rerouted the whole top (12,322 markers after its first pass, 59 minutes),
# and the repaired nets came out with other wires than repair had timed.
# So the session ends there with exit code 3, naming the pin's net in
# 5_3_eco_reroute.txt, and the next session takes that net's wires off
# before it routes. Only where the same pin stops a fresh session again,
# or in the third, is the net rerouted in the same session as before.
# Spacing markers that a pass leaves on untouched nets beside the new cells
# are routed afresh in the same session, twice at most.

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_$design.tcl

read_db $out_dir/5_3_eco_unrouted.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set start_time [clock seconds]
set session $::env(ECO_ATTEMPT)
set reroute_file $out_dir/5_3_eco_reroute.txt

proc named_nets {block text pattern} {
    set nets {}
    foreach {match name} [regexp -all -inline $pattern $text] {
        set slash [string last / $name]
        if {[string match net:* $match]} {
            set net [$block findNet $name]
        } elseif {$slash < 0} {
            set term [$block findBTerm $name]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        }
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
    return $nets
}

proc reroute {nets reason} {
    global_route -start_incremental
    dict for {name net} $nets {
        puts "5_3_eco_route: $name is routed afresh ($reason)"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
}

# Nets that stopped earlier sessions
set earlier {}
if {$session > 1} {
    if {![file readable $reroute_file]} {
        error "session $session has no $reroute_file"
    }
    set channel [open $reroute_file]
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$reroute_file names $name, which is no net"
        }
        dict set earlier $name $net
    }
    close $channel
    reroute [dict filter $earlier script {name net} {expr {[$net getWire] ne "NULL"}}] "named by an earlier session"
} else {
    file delete -force $reroute_file
}

for {set pass 1} {1} {incr pass} {
    file delete -force $out_dir/5_3_eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration \
            -drc_report_iter_step 5 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed && $message ne "DRT-1231"} {
        error $message
    }
    if {$failed} {
        set nets [named_nets $block $log {Pin (\S+) does not have access point}]
        set fresh [dict filter $nets key *]
        foreach name [dict keys $earlier] {
            dict unset fresh $name
        }
        if {$session < 3 && $pass == 1 && [dict size $fresh] > 0} {
            set channel [open $reroute_file a]
            puts $channel [join [dict keys $fresh] \n]
            close $channel
            puts "5_3_eco_route: DRT-1231 on [join [dict keys $fresh] {, }]; a fresh session reroutes them"
            exit 3
        }
        set reason "DRT-1231 again, pass $pass"
    } else {
        if {![file exists $out_dir/5_3_eco_drc.rpt]} {
            error "detailed_route wrote no 5_3_eco_drc.rpt"
        }
        set report [open $out_dir/5_3_eco_drc.rpt]
        set markers [read $report]
        close $report
        if {[regexp -all -line {^violation type:} $markers] == 0} break
        set nets [named_nets $block $markers {net:(\S+)}]
        set reason "markers, pass $pass"
    }
    if {$pass == 3 || [dict size $nets] == 0} {
        error "detailed_route left [expr {$failed ? {DRT-1231} : {DRC markers}}] that rerouting cannot clear (pass $pass)"
    }
    reroute $nets $reason
}
unset log
check_antennas -report_file $out_dir/5_3_antennas.rpt
report_design_area
puts "5_3_eco_route: session $session routed the repaired level in [expr {[clock seconds] - $start_time}] s"

if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $out_dir/5_3_eco.odb.tmp
file rename -force $out_dir/5_3_eco.odb.tmp $out_dir/5_3_eco.odb

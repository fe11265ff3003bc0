# Clock nets of a routed level: placement estimate against extraction

source [file dirname [info script]]/openroad.tcl

set ::clock_tree_built 1
read_db $::env(ESTIMATE_DB)
read_timing_views
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc clock_net_delays {} {
    global block
    set delays {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set start [get_property $driver_pin arrival_max_rise]
        set latest ""
        set slew 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        if {$latest eq ""} continue
        dict set delays [$net getName] [list $start [expr {$latest - $start}] $slew]
    }
    return $delays
}

estimate_parasitics -placement
set estimate [clock_net_delays]
# A global-routed database can be judged before extraction exists
if {$::env(ESTIMATE_SPEF) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    read_spef $::env(ESTIMATE_SPEF)
}
set extracted [clock_net_delays]

set channel [open $::env(ESTIMATE_REPORT) w]
puts $channel [format "%-60s %9s %9s %9s %9s %9s %9s" net arr_est arr_ext wire_est wire_ext slew_est slew_ext]
dict for {name figures} $estimate {
    lassign $figures start wire slew
    lassign [dict get $extracted $name] start_ext wire_ext slew_ext
    puts $channel [format "%-60s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $start $start_ext $wire $wire_ext $slew $slew_ext]
}
close $channel

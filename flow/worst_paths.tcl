# Worst setup paths as a table for the RTL: start, end, slack, logic depth

proc report_worst_paths {file count} {
    set channel [open $file w]
    puts $channel [format "%-9s %-6s %-70s %s" slack_ps depth startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        # Pins run from the endpoint back to the clock source. The data
        # path starts at a port or at the launching register's output.
        set depth 0
        set start ""
        set from_register 0
        foreach pin [lrange [[$path_end path] pins] 1 end] {
            if {[get_property $pin is_register_clock]} {
                set from_register 1
                break
            }
            set start [get_full_name $pin]
            if {[get_property $pin is_port]} break
            if {[get_property $pin direction] eq "output"} {
                incr depth
            }
        }
        if {$from_register} {
            incr depth -1
        }
        set end [get_full_name [[$path_end vertex] pin]]
        set slack [expr {[$path_end slack] * 1e12}]
        puts $channel [format "%-9.1f %-6d %-70s %s" $slack $depth $start $end]
    }
    close $channel
}

# Flat timing of the tile across both levels

set partition_copies {u_pair_term u_pair_ring_a u_pair_ring_b u_pair_global}
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc stop {message} {
    puts "FAIL $message"
    puts "flat timing session: FAIL"
    exit 1
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Judge
# Run by tclsh, the script reads back the reports of the sessions named.
if {[info commands link_design] eq ""} {
    if {[llength $argv] < 2} {
        puts "usage: tclsh flat_timing.tcl FOLDER SESSION..."
        puts "FAIL flat timing: no sessions given"
        exit 2
    }
    set folder [lindex $argv 0]
    set figure_names {
        setup_worst_ps setup_tns_ps setup_violating_endpoints
        hold_worst_ps hold_tns_ps hold_violating_endpoints
        released_gate_enables unannotated_drivers load_s total_s
    }
    set rows {}

    foreach session [lrange $argv 1 end] {
        set file $folder/$session/timing.rpt
        if {![file readable $file]} {
            fail "$session: $file is missing"
            continue
        }
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel

        set figures [dict create]
        set sections {}
        set ended 0
        set number 0
        foreach line $lines {
            incr number
            if {[regexp {^section (\S+)$} $line -> name]} {
                lappend sections $name
                continue
            }
            if {$line eq "end"} {
                set ended 1
                break
            }
            if {[llength $sections] || $line eq "" || [string index $line 0] eq "#"} continue
            if {[regexp {^figure (\S+) (\S+)$} $line -> name value]} {
                dict set figures $name $value
            } elseif {[regexp {^session (\S+) (\S+)$} $line -> corner mode]} {
                if {"${corner}_$mode" ne $session} {
                    fail "$session: $file belongs to session ${corner}_$mode"
                }
            } elseif {![regexp {^input \S+ \S+$} $line]} {
                fail "$session: unparsed line $number of $file: $line"
            }
        }
        if {!$ended} {
            fail "$session: $file has no end line, the session did not finish"
            continue
        }
        foreach name {setup_paths hold_paths annotation} {
            if {$name ni $sections} {
                fail "$session: section $name is missing from $file"
            }
        }
        set complete 1
        foreach name $figure_names {
            if {![dict exists $figures $name]} {
                fail "$session: figure $name is missing from $file"
                set complete 0
            } elseif {![finite [dict get $figures $name]]} {
                fail "$session: figure $name is [dict get $figures $name], so nothing was timed"
                set complete 0
            }
        }
        if {!$complete} continue

        set unannotated [dict get $figures unannotated_drivers]
        if {$unannotated > 0} {
            fail "$session: $unannotated drivers with loads lack parasitics, listed in $file"
        }
        foreach check {setup hold} {
            set worst [dict get $figures ${check}_worst_ps]
            set tns [dict get $figures ${check}_tns_ps]
            set count [dict get $figures ${check}_violating_endpoints]
            if {$worst < 0 || $count > 0} {
                fail [format "%s %s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" $check $session $worst $tns $count]
            }
            lappend rows [format "%-6s %-10s %10.1f %12.1f %9d %7.0f" $check $session $worst $tns $count [dict get $figures total_s]]
        }
    }

    puts [format "%-6s %-10s %10s %12s %9s %7s" check session worst_ps tns_ps violating time_s]
    puts [join $rows \n]
    if {$failures} {
        puts "flat timing: FAIL"
        exit 1
    }
    puts "flat timing: PASS"
    exit 0
}

# Session settings
# Run by sta, the script measures one session. LEVEL tile times the tile
# flat and writes timing.rpt and clock.txt. LEVEL partition reads the
# partition alone with no drivers and writes clock.txt, for the latency match.
set started [clock milliseconds]

proc seconds {} {
    return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

set level [setting LEVEL tile]
set corner [setting CORNER]
set mode [setting MODE func]
set out_dir [setting OUT_DIR]
if {$level ni {tile partition}} {
    stop "LEVEL is $level, not tile or partition"
}
if {$corner ni {SS TT FF}} {
    stop "CORNER is $corner, not SS, TT or FF"
}
if {$mode ni {func shift} || ($level eq "partition" && $mode ne "func")} {
    stop "MODE $mode does not fit LEVEL $level"
}
set session "$corner [expr {$level eq "tile" ? $mode : "partition"}]"

set keys {partition_netlist PP_NETLIST partition_spef PP_SPEF sdc SDC_FILE}
if {$level eq "tile"} {
    lappend keys top_netlist TOP_NETLIST top_spef TOP_SPEF
}
set input_files [dict create]
foreach {key name} $keys {
    set path [setting $name]
    if {![file readable $path]} {
        stop "$session: $key $path is missing"
    }
    dict set input_files $key $path
}
setting FLOW_HOME
sta::set_thread_count [setting THREADS 1]
file mkdir $out_dir

# Liberty
# Standard cells go first, so that the session works in ps and fF like the
# SDC. SLVT is read by default too, because repair may bring it in.
source [file dirname [info script]]/../flow/kit.tcl
suppress_msg 1212
foreach lib [cell_libs $corner [setting FLAVOURS "LVT RVT SLVT"]] {
    read_liberty $lib
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}

# Netlists
# Taps and fillers have no Liberty and become black boxes. We count black
# boxes ourselves below, so the link warning for each one is muted.
suppress_msg 198
if {$level eq "tile"} {
    read_verilog [dict get $input_files top_netlist]
    set top group_switch
} else {
    set top port_pair
}
read_verilog [dict get $input_files partition_netlist]
if {[catch {link_design $top} message]} {
    stop "$session: link_design $top: $message"
}
if {$level eq "tile"} {
    foreach copy $partition_copies {
        set cell [get_cells -quiet $copy]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "port_pair"} {
            stop "$session: $copy is not a linked port_pair module"
        }
    }
}

# Black boxes
set black_boxes [dict create]
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[$instance liberty_cell] eq "NULL"} {
        dict incr black_boxes [[$instance cell] name]
    }
}
$iterator finish
dict for {cell count} $black_boxes {
    if {![string match TAPCELL* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
        stop "$session: $count instances of $cell have no Liberty view"
    }
}

# Parasitics
if {$level eq "tile"} {
    read_spef [dict get $input_files top_spef]
    foreach copy $partition_copies {
        read_spef -path $copy [dict get $input_files partition_spef]
    }
} else {
    read_spef [dict get $input_files partition_spef]
}

# Constraints
# The SDC is read inside a procedure, so that its variables stay apart from
# ours. The partition alone gets no drivers, as for its views.
proc read_constraints {path} {
    source $path
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SCAN_EN_FREE 0
set ::SDC_CLOCK_DRIVER [expr {$level eq "tile"}]
set ::SDC_DRIVERS [expr {$level eq "tile"}]
if {[catch {read_constraints [dict get $input_files sdc]} message]} {
    stop "$session: [dict get $input_files sdc]: $message"
}
if {[llength [get_clocks -quiet clk]] != 1} {
    stop "$session: the SDC defines no clock clk"
}

# Clock gates in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. We hold SE at 0 on the
# gates alone, so the clock passes as it does in silicon with SE high.
set released 0
if {$mode eq "shift"} {
    set enables {}
    foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate==1"] {
        lappend enables [get_full_name $gate]/SE
    }
    if {[llength $enables]} {
        suppress_msg 1521
        set_case_analysis 0 [get_pins $enables]
        set released [llength $enables]
    }
}
set load_seconds [seconds]

# Annotation
# Every driver with loads must have parasitics. Drivers without loads (clock
# tree dummy loads, unused inputs) and tie cells are left out.
proc has_loads {name} {
    if {[string first / $name] < 0} {
        set pin [sta::get_port_pin [get_ports $name]]
    } else {
        set pin [get_pins $name]
        if {[string match TIE* [get_property [$pin instance] ref_name]]} {
            return 0
        }
    }
    set loads 0
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set part ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set part whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set part partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {[has_loads $name]} {
            lappend unannotated "$part $name"
        }
    } elseif {![regexp {^(  \S+)?$} $line]} {
        stop "$session: unparsed line in the annotation report: $line"
    }
}

# Slack
if {$level eq "tile"} {
    set figures [dict create]
    foreach {check side} {setup max hold min} {
        dict set figures ${check}_worst_ps [worst_slack -$side]
        dict set figures ${check}_tns_ps [total_negative_slack -$side]
        dict set figures ${check}_violating_endpoints [sta::endpoint_violation_count $side]
    }
    dict set figures released_gate_enables $released
    dict set figures unannotated_drivers [llength $unannotated]
    dict set figures load_s $load_seconds

    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
    set setup_paths [sta::redirect_string_end]
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
    set hold_paths [sta::redirect_string_end]
}

# Clock-path slew limit as the SDC gave it
set limit none
set sdc_copy $out_dir/constraints.sdc
write_sdc $sdc_copy
set channel [open $sdc_copy]
foreach line [split [read $channel] \n] {
    if {![string match "set_max_transition *" $line] || ![string match "*-clock_path*" $line]} continue
    if {![regexp {get_clocks \{?clk\}?\]} $line]} continue
    if {![regexp {\s(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s} $line -> value]} {
        stop "$session: unparsed limit in $sdc_copy: $line"
    }
    if {$limit eq "none" || $value < $limit} {
        set limit $value
    }
}
close $channel

# Clock network
# Traced through the timing graph from clk, through buffers, inverters and
# clock gates, to every load that is not a tree cell. A partition's clk pin
# is hierarchical and has no timing node, so where the clock enters a copy
# (or, for the partition alone, leaves the clk port) we note the first cell
# inputs as entries.
proc copy_of {name} {
    foreach copy $::partition_copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return [expr {$::level eq "tile" ? "top" : "partition"}]
}

proc time_or_none {pin property} {
    set value [get_property $pin $property]
    if {[finite $value]} {
        return [format %.2f $value]
    }
    return none
}

set cell_kinds [dict create]
proc cell_kind {instance} {
    set cell [get_property $instance ref_name]
    if {![dict exists $::cell_kinds $cell]} {
        if {[get_property $instance is_buffer] || [get_property $instance is_inverter] || [get_property $instance is_clock_gate]} {
            set kind tree
        } elseif {[get_property $instance is_memory] || [get_property $instance is_macro]} {
            set kind sram
        } else {
            set kind other
        }
        dict set ::cell_kinds $cell $kind
    }
    return [dict get $::cell_kinds $cell]
}

set source [sta::get_port_pin [get_ports clk]]
set source_copy [expr {$level eq "tile" ? "top" : "outside"}]
set network [list [list port $source_copy $source]]
set entries {}
set seen [dict create]
set drivers [list [list $source $source_copy]]
while {[llength $drivers]} {
    lassign [lindex $drivers 0] driver driver_copy
    set drivers [lrange $drivers 1 end]
    set edges [[lindex [$driver vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        set load [$edge to_pin]
        set name [get_full_name $load]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set copy [copy_of $name]
        if {$copy ne "top" && $copy ne $driver_copy} {
            lappend entries [list $copy $name]
        }
        if {[get_property $load is_port]} {
            lappend network [list other $copy $load]
            continue
        }
        set kind [cell_kind [$load instance]]
        if {$kind eq "tree"} {
            lappend network [list tree $copy $load]
            set arcs [[lindex [$load vertices] 0] out_edge_iterator]
            while {[$arcs has_next]} {
                set output [[$arcs next] to_pin]
                if {[get_property $output direction] ne "output"} continue
                set output_name [get_full_name $output]
                if {[dict exists $seen $output_name]} continue
                dict set seen $output_name 1
                lappend network [list driver $copy $output]
                lappend drivers [list $output $copy]
            }
            $arcs finish
        } elseif {$kind eq "sram" && [get_property [$load liberty_port] is_clock]} {
            lappend network [list sram $copy $load]
        } elseif {$kind ne "sram" && [get_property $load is_register_clock]} {
            lappend network [list register $copy $load]
        } else {
            lappend network [list other $copy $load]
        }
    }
    $edges finish
}

# Port registers
# Registers with a path from a link or configuration port, or to one,
# through logic alone. Reset and scan ports reach every register and are
# left out.
set port_registers [dict create]
if {$level eq "tile" && $mode eq "func"} {
    set port_pattern {^(term|local_|global|ahb_)}
    set inputs_at_ports {}
    foreach port [all_inputs -no_clocks] {
        if {[regexp $port_pattern [get_full_name $port]]} {
            lappend inputs_at_ports $port
        }
    }
    set outputs_at_ports {}
    foreach port [all_outputs] {
        if {[regexp $port_pattern [get_full_name $port]]} {
            lappend outputs_at_ports $port
        }
    }
    set reached {}
    if {[llength $inputs_at_ports]} {
        set reached [get_fanout -from $inputs_at_ports -endpoints_only -flat]
    }
    if {[llength $outputs_at_ports]} {
        lappend reached {*}[get_fanin -to $outputs_at_ports -startpoints_only -flat]
    }
    foreach pin $reached {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

# Clock data
set channel [open $out_dir/clock.txt.new w]
puts $channel "# Clock network, written by checks/flat_timing.tcl"
puts $channel "# pin KIND COPY PORT_REGISTER EARLY_PS LATE_PS SLEW_PS NAME, for the rising edge at the pin"
puts $channel "session $session"
dict for {key path} $input_files {
    puts $channel "input $key $path"
}
puts $channel "limit clock_path_slew_ps $limit"
puts $channel "unannotated_drivers [llength $unannotated]"
foreach item $network {
    lassign $item kind copy pin
    set name [get_full_name $pin]
    set at_port 0
    if {$kind eq "register"} {
        set at_port [dict exists $port_registers [get_full_name [$pin instance]]]
    }
    puts $channel [format "pin %s %s %d %s %s %s %s" $kind $copy $at_port \
        [time_or_none $pin arrival_min_rise] [time_or_none $pin arrival_max_rise] [time_or_none $pin slew_max] $name]
}
foreach item $entries {
    puts $channel "entry [lindex $item 0] [lindex $item 1]"
}
puts $channel end
close $channel
file rename -force $out_dir/clock.txt.new $out_dir/clock.txt

# Timing report
if {$level eq "tile"} {
    dict set figures total_s [seconds]
    set channel [open $out_dir/timing.rpt.new w]
    puts $channel "# Flat timing of the tile, written by checks/flat_timing.tcl"
    puts $channel "session $session"
    dict for {key path} $input_files {
        puts $channel "input $key $path"
    }
    dict for {name value} $figures {
        puts $channel "figure $name $value"
    }
    puts $channel "section setup_paths"
    puts $channel $setup_paths
    puts $channel "section hold_paths"
    puts $channel $hold_paths
    puts $channel "section annotation"
    puts $channel $annotation
    puts $channel "section unannotated_loaded_drivers"
    puts $channel [join $unannotated \n]
    puts $channel end
    close $channel
    file rename -force $out_dir/timing.rpt.new $out_dir/timing.rpt
}

puts "flat timing session $session: measured in [seconds] s, [llength $network] clock network pins"
exit 0

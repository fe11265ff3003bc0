# Landing checks on the placed partition

source [file dirname [info script]]/openroad.tcl

open_stage $out_dir/3_place.odb
set failures {}

# Constraints
# Every endpoint must be constrained. A name in the SDC that matches nothing
# is only a warning in OpenSTA, so make fails on any STA warning in this log.
set report $out_dir/ci_check_setup.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
    lappend failures "check_setup reports problems (see $report)"
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement} message]} {
    lappend failures "check_placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "ci checks: FAIL ([llength $failures])"
    exit 1
}
puts "ci checks: PASS"

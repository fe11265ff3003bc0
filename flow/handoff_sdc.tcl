# Constraints of one level and mode as sign-off reads them, for the hand-off

source [file dirname [info script]]/openroad.tcl

# Sign-off holds scan_en by case analysis in both modes
set ::SCAN_EN_FREE 0
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1

read_db $::env(DATABASE)
read_timing_views
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# The port budgets count from the register nearest the mean clock arrival,
# which write_sdc names as a reference pin.
write_sdc -digits 4 $::env(OUT_FILE).tmp

# write_sdc dates its header, which would change the file's digest at
# every run, so the date line is dropped.
set channel [open $::env(OUT_FILE).tmp]
set lines [split [read -nonewline $channel] \n]
close $channel
set channel [open $::env(OUT_FILE).tmp w]
foreach line $lines {
    if {![regexp {^# \w{3} \w{3} +\d+ \d\d:\d\d:\d\d \d{4}$} $line]} {
        puts $channel $line
    }
}
close $channel
file rename -force $::env(OUT_FILE).tmp $::env(OUT_FILE)
puts "handoff sdc: $design $::env(MODE) written to $::env(OUT_FILE)"

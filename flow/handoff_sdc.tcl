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
file rename -force $::env(OUT_FILE).tmp $::env(OUT_FILE)
puts "handoff sdc: $design $::env(MODE) written to $::env(OUT_FILE)"

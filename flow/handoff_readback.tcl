# Worst slack of one level and mode at SS from the hand-off folder alone

set folder $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
source [file dirname [info script]]/kit.tcl
suppress_msg 1212 198

foreach lib [cell_libs SS {LVT RVT SLVT}] {
    read_liberty $lib
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}
if {$level eq "group_switch"} {
    read_liberty $folder/port_pair_SS.lib
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_SS.spef
read_sdc $folder/${level}_$mode.sdc

puts [format "handoff readback %s %s at SS: setup %.1f ps, hold %.1f ps" $level $mode [worst_slack -max] [worst_slack -min]]

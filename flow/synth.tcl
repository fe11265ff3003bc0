# Synthesis of one level to ASAP7 cells (yosys -c)

source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set period_ps $::env(PERIOD_PS)

# Black boxes
# The clock gate and the SRAMs are instantiated by the wrappers and stay
# as they are. At the top, the hardened partition is a black box as well.
foreach lib [cell_libs SS [lsort -unique [concat $logic_flavours $flop_flavour]]] {
    yosys read_liberty -lib $lib
}
foreach macro $macro_names {
    yosys read_liberty -lib $lib_dir/$macro.lib
}

set slang_args [list --top $design]
if {$design eq "group_switch"} {
    lappend slang_args --blackboxed-module port_pair
}
yosys read_slang {*}$slang_args {*}$rtl_files
yosys hierarchy -check -top $design

# Arrays
# read_slang turns unpacked arrays into memories. They are mapped to
# registers here with -nowiden, because memory_share in synth would merge the
# words of an array that generate blocks write one by one into wide words and
# number the registers by those. Registers are kept out of the read ports,
# because memory mapping would rebuild them as copies under generated names.
yosys proc
yosys memory -nordff -nowiden

# Generic logic
# ABC is left to the end so that it maps once, for delay, into real cells.
yosys synth -top $design -flatten -noabc -nordff

# The purge keeps one name for each net. The nets that registers drive are
# marked for it, because it would otherwise keep the first name in
# alphabetical order, which can be an alias that exists only after
# optimisation (beaten_by for priority_mask_q in the round-robin arbiter).
yosys setattr -set register_output 1 t:\$_*DFF* %co:+\[Q\] w:* %i
yosys opt -purge
yosys setattr -unset register_output w:*

# Registers
# Cells are named after the register bit that they hold before mapping,
# because dfflibmap and abc would otherwise leave generated names.
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${flop_flavour}_SS_nldm_220123.lib {*}$dont_use_args
yosys opt

# Logic mapping for delay at the slow corner
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $port_buffer_cell"
puts $channel "set_load 10.0"
close $channel

set liberty_args {}
foreach lib [cell_libs SS $logic_flavours] {
    if {[string match *SEQ* $lib]} continue
    lappend liberty_args -liberty $lib
}
yosys abc -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Scan flops
# Every register becomes its scan twin here, so that the outline and timing
# see the real cell from the floorplan on. Equivalence holds with SE low.
yosys techmap -map [file dirname [info script]]/scan_map.v
if {[llength [yosys select -list t:DFF*]] > 0} {
    error "registers left without a scan twin"
}
yosys setundef -zero
yosys hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
yosys splitnets
yosys opt_clean -purge
yosys insbuf -buf $buffer_cell A Y
yosys check -assert

# Netlist and cell count
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
set stat_libs {}
foreach lib [cell_libs SS [lsort -unique [concat $logic_flavours $flop_flavour]]] {
    lappend stat_libs -liberty $lib
}
foreach macro $macro_names {
    lappend stat_libs -liberty $lib_dir/$macro.lib
}
yosys tee -q -o $out_dir/1_synth_stat.txt stat {*}$stat_libs

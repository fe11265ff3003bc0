# Liberty cell models for the scan shift simulation (yosys -c)

source [file dirname [info script]]/../flow/kit.tcl

foreach lib [cell_libs TT {LVT RVT SLVT}] {
    yosys read_liberty -ignore_miss_func $lib
}

# read_liberty skips the clock gates, whose function is a statetable, and
# the scan flops are dropped so that both come from scan_shift.cells.v.
yosys delete SDFH*

yosys write_verilog -noattr $::env(CELL_MODELS)

# DEF of a level's clock tree over its floorplan, for the clock report's picture

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Clock network
# Traced from the clk port through buffers, inverters and clock gates
set tree_cell_pattern {^(BUF|INV|ICG|HB|CKINV)}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    error "the database has no clk port"
}
set tree_nets [dict create]
set tree_insts [dict create]
set queue [list [$clock_port getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree_nets [$net getName]]} continue
    dict set tree_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $tree_cell_pattern [[$inst getMaster] getName]]} continue
        dict set tree_insts [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Everything else is taken out: supply straps, other wires, and every cell
# that is neither a tree cell nor a block
# The link nets are held dont_touch by the flow, which would stop the removal.
foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {[dict exists $tree_nets [$net getName]]} continue
    $net destroySWires
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set kept 0
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[[$inst getMaster] isBlock] || [dict exists $tree_insts [$inst getName]]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
write_def $::env(DEF_FILE)
puts "clock tree: [dict size $tree_nets] nets, [dict size $tree_insts] tree cells, $kept cells and blocks kept"

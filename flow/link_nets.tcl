# Top link ports wired straight to partition pins
#
# Their wires stay as they are: a repair buffer on one would land over a
# partition, where no row can take it, and the partition's own port buffer
# already drives the pin. The proc returns each such net with the number of
# partition pins on it.

proc partition_link_nets {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^(term|local_|global)} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set partition_pins 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "port_pair"} {
                incr partition_pins
            }
        }
        if {$partition_pins > 0} {
            dict set found [$net getName] $partition_pins
        }
    }
    return $found
}

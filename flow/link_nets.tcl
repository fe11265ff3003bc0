# Top ports wired straight to partition pins keep their wires as they are.
# A repair buffer on one would land over a partition, where no row can take
# it, and the partition's own port buffer already drives the pin.

foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "port_pair"} {
            set_dont_touch [get_nets [$net getName]]
            break
        }
    }
}

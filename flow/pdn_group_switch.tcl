# Group switch tile power grid

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/settings_group_switch.tcl

read_db $out_dir/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Top cells and the die-wide M7 straps
# M7 is the top's own layer and the die's M8 grid lands on it. The M6 to M7
# vias get a wider cut pitch because pdngen's default arrays break the
# deck's V6 spacing.
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_strap_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# Their supply pins are the M6 straps, joined from the M7 straps above.
define_pdn_grid -name partition -macro -cells port_pair -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Route tables
define_pdn_grid -name table -macro -cells fakeram_256x64 -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_2_pdn.odb

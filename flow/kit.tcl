# ASAP7 views and cell choices, shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours
# Partition logic maps to LVT and RVT. The top also takes SLVT, because its
# allocator closes grant, decrement and compare in one cycle. The top is
# about a sixth of the tile's cells, so the tile stays under the
# specification's 32% SLVT cap even if every top cell were SLVT.
set logic_flavours {LVT RVT}
if {[info exists ::env(DESIGN)] && $::env(DESIGN) eq "group_switch"} {
    set logic_flavours {SLVT LVT RVT}
}
set flop_flavour RVT

# Cells that synthesis and repair must not pick
# DFFHQx4 and the other flops listed have no scan twin in the kit, so a
# netlist using them could not be made fully scannable. Negative-edge scan
# flops are kept out, while repair may size the positive-edge ones. The xp and x1p
# cells are barred as in the platform's own setup, to ease congestion.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDFL*
    ICG*
    DFFHQx4*
    DFFLQx4*
    DFFASRHQN*
    DHL*
    DLL*
}

set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

proc flavour_tag {flavour} {
    return [dict get {LVT L RVT R SLVT SL} $flavour]
}

# Standard-cell Liberty of one corner (SS, TT or FF) for the given flavours
proc cell_libs {corner flavours} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
    return $files
}

proc cell_lefs {flavours} {
    global lef_dir
    set files {}
    foreach flavour $flavours {
        lappend files $lef_dir/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
    }
    return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# SRAM views, typical only and in ns and pF
set macro_names {fakeregfile_128x64 fakeram_256x64}

# Group switch tile settings, by stage

# Floorplan
# The margins are whole multiples of both the site (0.054 um) and the M5
# pitch (0.048 um). The strip height is set by the crossbar buses.
set edge_margin 1.296
set side_margin 1.296
# place_macro may move a mirrored copy east by up to one M5 pitch to put
# its pins on track, so the channel is asked 0.048 um under its 12 um cap.
set channel_width 11.952
set strip_height 70.0
# The rows keep clear of the die edge, where pdngen drops the rail vias.
set core_margin_x 1.296
set core_margin_y 1.08
set table_inset 20.0
set macro_halo 1.296
set tap_distance 25
set pin_size {0.024 0.192}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Power grid
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set m7_strap_pitch 10.8
set sram_strap_pitch 2.16

# Placement
set place_density 0.60
set repair_setup_at_placement 1
set utilization_limit 0.70

# Port-pair partition settings, by stage

# Floorplan
# Utilization counts cells, taps and macros over the core. The synthesized
# cell area is scaled by the growth expected up to the routed partition, so
# the finished partition lands at 54%. The first routed partition grew 16%
# from synthesis (clock tree, hold and repair buffers).
set utilization 0.54
set placed_growth 1.16
set aspect_ratio [expr {176.0 / 54.0}]
set width_step 0.432
set core_margin_x 0.432
set core_margin_y 0.54
set queue_gap 20.0
set macro_halo 2.0
set tap_distance 25

# Pins
set pin_layer M5
set pin_size {0.024 0.192}
set pin_edge_gap 1.0
set shared_pin_span 24.0
set control_pin_span 8.0
set allocator_pin_span 24.0

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Placement
set place_density 0.62

# Power grid
# The M5 straps stand 2.7 um apart, since at 5.4 um the M1 and M2 rails
# between them dropped 1.13% of VSS under a clock leaf, over the 1.0% share.
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4
set sram_strap_pitch 2.16
set repair_setup_at_placement 1
set utilization_limit 0.70

# Scan
set scan_chain_ports {0 1 2 3 4 5 6 7}

# Clock tree
# LVT buffers keep the insertion near the planned 220 ps inside the
# partition. The wires are estimated on M5, the layer the tree mostly uses.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 20
# Setup is repaired with 10 ps to spare inside the partition, as room for
# the flat timing of each copy, which can differ from the partition alone.
set setup_margin 10
set hold_margin 10
# Link inputs are repaired to 20 ps of hold. The top's tree reached the
# north row's clock pins 10 to 12 ps after the south row's (signoff-14),
# which the -20 ps budget of the partition's constraints does not cover,
# and hold repair stopped at 1.1 ps on port0_rx_valid, whose port buffer
# also drives a far load. The routing ECO puts a delay cell behind the
# port buffer of each link input still under the margin.
set port_hold_margin 20
set port_hold_pattern {^port[01]_(rx|tx)_}

# Routing
# Clock nets route on M4 and above, where the tree's estimate (M5) holds.
# On M2 and M3 the 16 buffers below the input stage's clock gate sat on
# 80 um of wire and saw 101 ps of slew against the 80 ps limit (signoff-4).
set clock_min_routing_layer M4
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set route_end_iteration 64
set route_repair_design_args {}
set route_repair_setup 1

# Legalization after repair
set detailed_placement_args {}

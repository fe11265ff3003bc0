# Port-pair partition settings, by stage

# Floorplan
# Utilization counts cells, taps and macros over the core. The synthesized
# cell area is scaled by the growth expected up to the end of placement.
set utilization 0.54
set placed_growth 1.06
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

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Placement
set place_density 0.62

# Power grid
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set sram_strap_pitch 2.16
set repair_setup_at_placement 1
set utilization_limit 0.70

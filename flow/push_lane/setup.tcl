set top_module push_lane
set synth_blackboxes {}
set synth_clock_ps 1250
set hard_blocks {}

# FLOORPLAN
set die_width 194.4
set die_height 97.2
set core_margin 1.08
set target_utilization 54
set utilization_tolerance 6
set macro_master fakeram7_256x32
set macro_halo 2.0
set pair_channel 12.0
set pin_layers {M3 M5}
set min_routing_layer M2
set max_routing_layer M6
set grid_pin_layer M6

# SCAN
set scan_excluded_clocks {wrck}
# Each chain ends on a partition pin, behind a lockup latch.
set scan_end_lockup 1

# PLACEMENT
set place_density 0.60
set detail_max_displacement {500 100}

# ROUTING
# Detailed routing and sign-off's own extraction took 10.2 ps of FF hold from
# the global-route figure (+6.0 ps there, -4.1 ps at sign-off), and hold inside
# the partition reads a few ps worse again in flat timing across the levels.
set route_hold_margin_ps 20

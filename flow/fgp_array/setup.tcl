set top_module fgp_array
set synth_blackboxes {push_lane}
set synth_clock_ps 1250
set hard_blocks {push_lane}

# FLOORPLAN
# The outline follows from the partition's: a west block, four columns with
# channels between them, and two rows around the spine.
set core_margin 1.08
set west_width 30.0
set column_channel 12.0
set spine_width 24.0
set partition_halo 1.0
set min_routing_layer M2
set max_routing_layer M7
set chains_per_partition 4

# SCAN
set scan_excluded_clocks {tck}
# The top's chains end on its own scan_out ports, not on a partition pin. A
# latch there would pass the last bit half a shift period late, after the
# top's clock insertion, and shift missed scan_out setup by 84 ps that way.
set scan_end_lockup 0

# PLACEMENT
set place_density 0.60
# The global placer leaves a few cells over the partitions; legalizing them
# takes moves of up to half a partition's height.
set detail_max_displacement {1000 400}

# ROUTING
# The first pass goes to detailed routing with the top's clock tree as it is,
# whose skew between gated branches misses setup by a few hundred ps, so
# that the layout and its sign-off show the remaining faults.
set route_setup_floor_ps -1250
# Detailed routing took 19.5 ps of hold at FF from the global-route figure.
# Hold is repaired on the placement estimate here, since the global router's
# update after each buffer stalled repair on the global routes (21 minutes
# without an end at 4,441 endpoints); the ECO round mends the rest on the
# extracted wires.
set route_hold_margin_ps 20
set route_hold_estimate 1

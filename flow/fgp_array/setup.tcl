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

# CLOCK TREE TIMING REPAIR
# Hold is repaired with 15 ps in hand on the placement estimate after the
# tree, where setup is judged on the same estimate, so that few endpoints are
# left for repair on the global routes.
set cts_hold_margin_ps 15

# ROUTING
# Every pass goes on to detailed routing whatever its setup slack at the
# global route, so that the layout and its sign-off show the faults left.
set route_setup_floor_ps -1250
# Hold is repaired on the global routes again. The third pass repaired it on
# the placement estimate, where the tile inputs' setup looked better than on
# the global routes, and the hold buffers that it put on them cost 226 ps of
# setup once routed. On the global routes the router updates its routes
# after each buffer (over 20 minutes for 4,441 endpoints), so the margin falls
# to 0 when more than 1,500 endpoints lie within it, and the ECO round mends
# the rest on the extracted wires.
set route_hold_margin_ps 15
set route_hold_endpoint_cap 1500

Input-pin slew limit in the partition's views
=============================================

The partition's timing views came from ``write_timing_model`` with no slew
limit on their pins, so the top's ``electrical`` check passed any slew into
a partition. The views stage now adds ``max_transition : 320`` (ps) to every
input pin of each view after writing it. 320 ps is the top's own limit and
the last input slew in the kit's delay tables, so the partition's own
timing stays within its tables' range.

Trial
-----

The SS view was written again from the seventh pass's final partition
(``views: 213 input pins limited to 320 ps``); apart from those lines it is
the recorded view, byte for byte. An OpenSTA session read the seventh pass's
final top with that view and its SPEF and reported the slew violators:

::

   u_lane_7/tile_write_data[48]          320.00  379.55  -59.55 (VIOLATED)
   u_lane_3/tile_write_data[48]          320.00  377.75  -57.75 (VIOLATED)
   u_lane_3/lane_in_valid                320.00  374.88  -54.88 (VIOLATED)
   u_lane_7/tile_write_data[68]          320.00  367.91  -47.91 (VIOLATED)
   u_lane_3/tile_write_data[68]          320.00  367.79  -47.79 (VIOLATED)

These are the five pins that the earlier probe found, so the top's checks now
see them. The change reaches the top's floorplan stage, whose inputs hold
the views, so the top must be built again from there. That build has not
run yet: the repair of those five nets, and the sign-off's verdict on them,
are open.

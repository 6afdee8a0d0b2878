fgp_array: third pass to GDS
============================

The sign-off record of this pass is ``runs/fgp_array_third_signoff.txt``.

This pass took the top from its clock tree to GDS again, on 8 threads, with
the views of the signed-off partition (``runs/push_lane_final.rst``). The
second pass (``runs/fgp_array_second_final.rst``) had left setup at the tile
input, hold between merge FIFO columns, the shift hold of ``scan_out[35]``
and slew open. Placement and the clock tree are those of an earlier top run
of the same settings, which was stopped in the route stage (see below).

Changes
-------

- **Shift hold at ``scan_out[35]``.** The flow's SDC now keeps the hold check
  of the ring registers' path to ``scan_out`` at the common edge, as shift
  times it, and cuts only its setup, which shift times at 10 ns. The flow's
  crossing cut from ``ring_clk`` to ``clk`` stops at ``clk``'s registers. A
  probe on the second pass's database read -455.3 ps at SS on that path with
  the new SDC, the figure that shift sign-off gave.
- **Slew.** The route stage runs ``repair_design`` with 20% margins on the
  global routes (242 slew violations there).
- **Hold repair at the global route.** With the ring path visible, hold
  repair on the global routes stalled: the global router updated its routes
  after each buffer, and a run with a margin of 30 ps had not ended after 38
  minutes (7,031 endpoints), one with 20 ps not after 21 minutes (4,441).
  Both were stopped. The top now repairs hold on the placement estimate
  (``route_hold_estimate``): 108 buffers in a few minutes, FF hold -12.6 ps
  on the global routes.
- **ECO round.** The round on the routed database now routes the whole
  block again, since routing only the changed nets' wires put every net over
  its old wires (1.25 million markers in a trial). A trial round on the
  second pass's database took FF hold from -10.8 to -3.7 ps and SS setup from
  -19.1 to -21.2 ps (margins 0 and 15 ps) and routed clean. It stays off in
  this pass, for want of time for a second detailed route.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - place
     - 25,142 cells, four chains of 1,334 to 1,335 flops, 9 lockup latches
   * - cts
     - branch balance in 3 passes (169 buffers, target 858.4 ps at SS),
       3,363 hold buffers; SS setup -8.7 ps, FF hold +4.6 ps
   * - route, global
     - no overflow; after repair SS setup -179.2 ps (tile input), FF hold
       -12.6 ps
   * - route, detailed
     - 0 violations after 93 minutes (33 iterations)
   * - final (flow SDC)
     - SS setup -246.0 ps, TNS -2,993.9 ps, 90 endpoints, all but one at the
       tile and particle input buffers; FF hold -3.0 ps on 3 endpoints

The setup loss is new in this pass. Hold repair on the placement estimate
put up to nine BUFx2 hold buffers on each tile input, and legalization moved
them up to 92 um apart (HPWL +3.8%). On routed wires each of them drives
10 to 14 fF at 90 to 120 ps of slew, and ``tile_in_tdata[114]`` reaches its
register 672 ps after the input delay, against about 440 ps available. The
next pass repairs hold on the global routes again, with the ring path padded
before routing, and runs the ECO round.

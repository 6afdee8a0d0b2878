fgp_array: fourth pass to GDS
=============================

This pass built both levels from an empty build folder: the partition on 8
threads at commit 267e742, whose sign-off repeated the signed-off figures
exactly (``runs/push_lane_rebuild_signoff.txt``), and the top on 12 threads
from synthesis to GDS, with the ECO round of commit a1ce4fc. The third pass
(``runs/fgp_array_third_final.rst``) had lost 226 ps of setup at the tile
input to hold buffers that were placed on the placement estimate. The sign-off
record of this pass is ``runs/fgp_array_fourth_signoff.txt``.

Changes
-------

- **Hold after the tree.** The top repairs hold with 15 ps in hand after the
  clock tree (``cts_hold_margin_ps``), where setup is judged on the same
  estimate.
- **Hold on the global routes.** The route stage repairs hold on the global
  routes again, not on the placement estimate. When more than 1,500
  endpoints lie within the margin, the margin falls to 0
  (``route_hold_endpoint_cap``), since the router updates its routes after
  each buffer. Here 1,027 endpoints lay within 15 ps, so the margin stayed.
- **ECO round.** The round is on. It repairs setup with 20 ps and hold with
  15 ps on the extracted wires, and routes the whole block again. Before
  that, clock pins over 70 ps at SS get their leaf buffer or clock gate one
  size larger.
  - A first round with a 20 ps hold margin found 3,120 endpoints and made
    3,058 new or resized cells. It then stopped at GRT-0116, because the
    incremental global route ended congested.
  - The incremental route may now end congested, since every wire is routed
    again after it. The hold margin is 15 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - place
     - 25,142 cells, four chains of 1,334 to 1,335 flops, 9 lockup latches
       (as in the third pass)
   * - cts
     - branch balance in 3 passes (169 buffers, target 858.4 ps at SS),
       5,283 hold buffers; SS setup -62.0 ps (tile input behind hold
       buffers), FF hold +13.1 ps
   * - route, global
     - no overflow; before repair SS setup -183.3 ps, FF hold -33.6 ps;
       setup repair removed 78 buffers, hold repair added 153 on 1,034
       endpoints; after repair SS setup -50.3 ps on two ``scan_in`` paths
       that only the flow's SDC times in func (tile input -2.7 ps), FF hold
       -5.1 ps on one endpoint
   * - route, detailed
     - 0 violations in 48 minutes
   * - eco, extracted wires before repair
     - SS setup -18.0 ps (23 endpoints), FF hold -17.0 ps (TNS -246.5 ps)
   * - eco, repair
     - 2 clock buffers upsized (tck leaves to ``u_lane_1`` and ``u_lane_2``
       ``wrck``); setup met with 26 Vt swaps; hold 683 endpoints, 6 hold
       buffers; 723 new or resized cells as the round counts them
   * - eco, routed again
     - 0 violations in 54 minutes
   * - final (flow SDC)
     - SS setup +10.6 ps; FF hold -3.3 ps, TNS -6.4 ps, on the tile loader's
       ``values_0`` and ``exponents`` registers and ``u_config.applied``

Two ``wrck`` pins of the partitions (``u_lane_0`` and ``u_lane_3``) read
100 ps of slew at SS on the extracted wires behind a repair buffer on the
``tck`` tree (BUFx16f), which the round does not upsize. Sign-off's clock
check did not name them; its three misses are registers (below).

Sign-off
--------

``signoff run -j 9 --record signoff/fgp_array.toml`` on this database
(``runs/fgp_array_fourth_signoff.txt``) reads ``SIGNOFF OPEN fgp_array: 26 passed``, with slack, clocks and electrical open, each with its row in ``signoff/pending``:

- **slack** open: setup is met at every corner in every mode. Hold misses
  by 2.8 ps at FF in every mode, on 7 endpoints (9.1 ps in all). The worst
  runs from ``u_tile_buffer.out_data[120]`` to ``u_loader.values_0[120]``.
- **electrical** open: 40 pins are over the 320 ps slew limit at SS, 3 at
  TT and 20 at FF. The worst, ``wire6823/A`` at 615 ps, is on the path of
  ``scan_out[32]``. Its two BUFx16f repair buffers stand 200 um apart along
  the die's bottom edge (x 226.6 um and 28.8 um), and the chain ends far
  from its port. The next worst are placement-stage repair buffers at
  about 420 ps.
- **clocks** open: 63.2 ps at TT against 60 on 3 clock pins of the
  ``g_result_count[7]`` pipeline. The round's threshold of 70 ps at SS did
  not catch them.

The project's own checks ran on this database and the rebuilt partition:

- Flat timing fails (``runs/flat_timing.txt``): setup -21.5 ps at SS in
  capture (the top alone reads +16.1 ps), hold -2.8 ps at FF, and shift hold
  -8.8 ps at FF on one endpoint.
- Port skew fails (``runs/port_skew_SS.txt``): 6,576 of 11,455 pairs, worst
  -207.1 ps.
- Scan shift and netlist MBIST pass.
- Utilization, SLVT share and idle power pass: 84.7%; 8.1%, 4.9% and 7.9%;
  3.9% of push for the array. Scaled IR passes: 1.44% on VDD and 1.37% on VSS.

Next
----

- Hold: give the round more hold margin where routing again costs most (the
  tile loader), or repair the last few endpoints by inserting delay cells
  without a second full route.
- Slew: end chain 32 near its port, or let the route stage buffer that
  path where the spine leaves room.
- Clock slew: upsize leaves from about 60 ps at SS.

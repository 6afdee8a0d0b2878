fgp_array: seventh pass, guides moved off M2 along the die's edge strips
=======================================================================

This pass starts, like the fifth and sixth (``runs/fgp_array_sixth_final.rst``),
from the fourth pass's routed top after its ECO round; the stages before the
patch were not run again. The patch stage has a new step, edge strips, between
its global route and its detailed route. The partition passes the patch and
trim stages through: its databases, views, netlist and fixed-date GDS came out
byte for byte equal to those of its signed-off run
(``runs/push_lane_pass6_signoff.txt``), and its SPEF differs only in its date
line, so that run stands. The sign-off record of the top is
``runs/fgp_array_signoff.txt``.

Why the sixth pass left 2 slew misses
-------------------------------------

The two pins over the limit, ``wire6823/A`` (577 ps at SS) and
``wire12585/A`` (501 ps), are the ends of two scan wires of about 200 um from
repeaters in the first channel of the south row (x 225.5 to 237.2 um) to the
west block. The global router took them along the strip between the south
row's partitions and the die's south edge, 1.5 um deep and without rows, on
M2 (gcell row y 0.57 to 1.14 um). The partitions block M1 to M6 above it. In
the kit's wire model M2 has 0.046 kOhm/um and M6 0.012 kOhm/um.

Three probe sessions on the ECO round's database, whose guides hold the same
three runs on M2 (``net7205``, ``net12500``, ``net12578``), showed why the
plan of routing obstructions could not work in the patch stage:

- With routing obstructions on M2 and M4 over the strip, made before
  ``global_route -start_incremental``, and the nets' loads moved by 0.54 um to
  make them dirty, the incremental global route took all three along the strip
  on M2 again. It keeps the capacities of the database's gcell grid.
- A region adjustment of M2 and M4 to zero capacity there, with a load pin of
  each net disconnected and connected again, left their guides as they were.
- The guides can be moved: ``odb::dbGuide_destroy`` and
  ``odb::dbGuide_create`` took the three runs to M6 with a via guide from M2
  up to M6 at each end gcell, and the guides read back as written.

Patch
-----

Run on 14 threads in a session of its own (``flow/lib/patch.tcl``, 67
minutes, 56 of them in detailed routing). Every step before the new one gave
the sixth pass's figures again, to the cell.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted wires before the patch (flow SDC)
     - SS setup +10.6 ps; FF hold -3.3 ps (TNS -6.4 ps), as in the sixth pass
   * - clock slew
     - as in the sixth pass: two leaf drivers upsized, one BUFx4 for three
       registers (``patch_clock_buffer_1``)
   * - long nets
     - as in the sixth pass: 214 nets over 288 ps, 441 repeaters; no
       repeaters to ``wire6823/A``, ``wire12583/A`` and ``wire12585/A``, whose
       only path with rows is 1.7 times their straight length
   * - slew, setup and hold repair
     - 41 slew misses: 10 cells resized, 12 buffers; no setup miss with
       5 ps; 97 hold endpoints within 10 ps, 93 hold buffers
   * - legalization
     - 559 new, resized or moved cells
   * - edge strips (new)
     - 3 guides moved from M2 to M6 (``reports/patch_strip_runs.txt``):
       ``net15055`` (to ``wire6823/A``) 31.350 to 226.860 um,
       ``net15065`` (to ``wire12583/A``) 29.640 to 226.860 um and
       ``net15066`` (to ``wire12585/A``) 30.210 to 226.860 um, all in the
       gcell row y 0.570 to 1.140 um
   * - detailed routing
     - every net on its guides: 11,194 violations after the first pass,
       0 after the last
   * - trim
     - SS setup +10.3 ps, FF hold -2.2 ps before; ``place6070`` BUFx2 from
       LVT to RVT, hold +3.3 ps after, as in the sixth pass
   * - final (flow SDC)
     - SS setup +10.3 ps, FF hold +3.3 ps

In the final DEF the three runs lie on M6: ``net15055`` from x 31.404 to
226.380 um at y 0.976 um, ``net15065`` from 29.964 to 226.332 um at
y 1.104 um and ``net15066`` from 30.300 to 226.332 um at y 0.848 um, each
with via stacks at its ends.

Layout picture
--------------

``runs/fgp_array_final.png`` comes from ``make picture``
(``scripts/layout_picture.py``, KLayout) on this pass's final GDS, with the
top grid (V7 to M9) hidden.

Sign-off
--------

A first run, ``signoff run -j 11 --record``, started with the sixth pass's
pending row for electrical still in ``signoff/pending``. Every slew item
passed, and electrical failed on that row alone::

   FAIL  electrical   25 of 26 items passed, 1574 s
           fail pending/*: nothing fails under the pending row fgp_array:electrical: remove the row

It was stopped there, at 27 minutes, the row was removed, and the whole run
was made again. That run (``runs/fgp_array_signoff.txt``, 89 minutes) reads
``SIGNOFF PASS fgp_array: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``. Electrical passes all 25 items; slack passes all 72, with
setup +11.1 ps and hold +2.2 ps recorded; levels passes on the partition's
fixed-date GDS; DRC, LVS, routing, clocks and the rest pass. The recorded
``power_mw`` is 275.46 and ``wire_length_um`` 453,130 (453,104 in the sixth
pass).

Own checks on this pass's databases:

- flat timing passes in every mode and corner: setup +7.0 ps in capture at
  SS, hold +2.2 ps at FF (``runs/flat_timing.txt``);
- scan shift passes on all 36 chains, and fails on both damaged copies;
- MBIST on the final netlists passes in 5,920 cycles at the top and flags the
  planted stuck bit (``u_lane_6`` macro 5);
- utilization 84.7%; SLVT share 7.9% of the array's cells (4.8% at the top);
  idle power 3.9% of push for the array (the top's own cells alone 27.7%,
  reported and not judged); static IR at 1.25 times the load 1.444% on VDD
  and 1.372% on VSS across both levels;
- port skew fails at SS: 8,362 of 13,329 pairs beyond 30 ps, worst
  -228.1 ps, ``u_lane_6`` and ``u_lane_2``'s ``out_valid`` registers against
  the clock gate of collector column 2 (``runs/port_skew_SS.txt``). The
  target stops at the first corner that fails, so FF did not run. The fifth
  pass counted 11,442 pairs; the growth is in the ``tck`` pairs of
  ``u_lane_1``, 2, 3, 5, 6 and 7 (918 to 975 each then, 1,245 to 1,247 now),
  and its cause has not been traced. The ``clk`` pairs are as many as then.

With a 320 ps limit set on every pin, a probe session on the final database
and SPEF (SS, flow SDC) read 5 pins over, all of them partitions' input pins,
which their views do not limit: ``u_lane_7/tile_write_data[48]`` 379.6 ps,
``u_lane_3/tile_write_data[48]`` 377.8 ps, ``u_lane_3/lane_in_valid``
374.9 ps, and ``tile_write_data[68]`` of ``u_lane_7`` and ``u_lane_3`` at
367.9 and 367.8 ps, as in the sixth pass.

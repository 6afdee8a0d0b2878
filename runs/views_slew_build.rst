Top rebuilt with the views' pin slew limit
==========================================

The partition's views give every input pin a 320 ps slew limit
(``runs/views_slew.rst``). The top reads the views from its floorplan stage
on, so every top stage runs again. We rebuilt the top from its floorplan on
12 threads, on the partition of the build with the clock balance
(``runs/fgp_array_balance.rst``), and started the release build from an
empty folder beside it.

Partition
---------

The partition's stage hashes at commit 3e1c728 equal those of the build with
the clock balance for every stage up to GDS, so only its views were written
again. The views differ from the earlier ones only in the 320 ps limit
(213 input pin and bus entries at each corner).

A build of the partition from an empty folder at 3e1c728 (``make final views
BLOCK=push_lane THREADS=12``, niced beside the top's run, 139 minutes to
the views with synthesis to CTS in the session before) gave the same files
byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - Against the build with the clock balance
   * - ``1_synth.v``, ``2_floorplan.odb`` to ``5_5_trim.odb``, ``6_final.odb``
     - equal
   * - ``6_final.v``, ``6_final.def``, ``6_final.gds``
     - equal
   * - ``views/push_lane.lef``, ``push_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``,
       ``push_lane_SS.clock``, ``_FF.clock``
     - equal, with the new limit
   * - ``6_final.spef``
     - equal but for its date line

The partition's sign-off on this build (``runs/views_slew_push_lane_signoff.txt``,
``--record``, 3 cores beside the top's flow) gave ``SIGNOFF PASS push_lane: 28
passed``, with ``record`` not applicable since the run wrote the figures.
Its figures equal the earlier run's: setup +88.3 ps, hold +4.1 ps,
33.744 mW, die 18,896 um2 with the goal met.

Top up to routing
-----------------

With the limit the placement's repair met more of the slew on the way, and
the later stages start from fewer misses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Clock balance build
     - This build
   * - place, slew repair
     - violations found, buffers inserted
     - 157, 118
     - 34, 94
   * - CTS
     - SS setup, TNS
     - -62.0 ps, -671.1 ps
     - -44.4 ps, -435.8 ps
   * - route (extracted)
     - SS setup, TNS
     - -50.3 ps, -70.7 ps
     - -49.0 ps, -83.1 ps
   * - route (extracted)
     - FF hold, TNS
     - -5.1 ps, -5.1 ps
     - -43.5 ps, -82.2 ps
   * - route
     - slew violations after global route
     - 234
     - 41
   * - route
     - overflow, DRC
     - 0, 0
     - 0, 0

The route stage took 1 hour 59 minutes from the CTS database, beside the
niced partition build and the partition's sign-off run.

ECO round crash
---------------

The ECO round stopped at its first repair on the extracted route database:

::

   ss max worst -57.3 tns -143.9
   ff min worst -29.9 tns -84.1
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [INFO RSZ-0094] Found 33 endpoints with setup violations.
   Signal 11 received
    6# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::estimatedSlackOK(rsz::SlackEstimatorParams const&) in /usr/local/bin/openroad.bin

The crash is inside the resizer's buffer removal. The top's ECO round now
runs ``repair_timing`` with ``-skip_buffer_removal`` (``eco_repair_options``
in the top's ECO settings). The partition runs no round, and its databases
and views came out unchanged. A copy of the ECO script that stops after the
repair, on this route database with 3 threads, then finished:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before the repair
     - After the repair (target margins 20 and 15 ps)
   * - SS setup
     - -57.3 ps, 33 endpoints
     - +20.4 ps, 51 threshold-voltage swaps and 1 pin swap
   * - FF hold
     - -29.9 ps, 519 endpoints
     - +15.0 ps, 104 hold buffers

The build from an empty folder took the fix and went on from the top's
placement. The scratch build went on from its route database at low
priority, ahead of it, so that a fault in a later stage shows first there.

ECO round with the fix
----------------------

On the scratch build the whole round then ran (2 hours 1 minute at low
priority): 583 new or resized cells, every signal wire routed again on its
guides, 0 violations after detailed routing, and the flow's checks passed.
The patch stage reads the extracted round as its start:

.. list-table::
   :header-rows: 1

   * - After the ECO round
     - Clock balance build
     - This build
   * - SS setup
     - +10.6 ps
     - -29.1 ps, 2 endpoints (``u_tile_buffer.out_data[116]``)
   * - FF hold
     - -3.3 ps
     - +3.6 ps
   * - slew beyond 320 ps
     - 40 pins, worst 615.5 ps (``wire6823/A``)
     - 3 pins, worst 405.5 ps (``wire13349/A``), one of them the partition
       pin ``u_lane_0/scan_in[0]`` at 334.6 ps

The partition pin is one that the flow did not see before the limit. The
patch stage's first repairs took the 5 slew nets with 4 buffers, setup to
+6.3 ps with 3 resized cells, and hold with 23 buffers; its routing had not
ended when the session stopped.

The build from an empty folder reached the same route database, byte for
byte (``5_route.odb`` and ``5_2_detailed_route.odb``; the place and CTS
databases are equal as well), and its ECO round was running when the
session stopped. Its finished stages are kept by their hashes.

fgp_array: sixth pass, repeaters on long nets in the patch stage
================================================================

This pass starts, like the fifth (``runs/fgp_array_fifth_final.rst``), from
the fourth pass's routed top after its ECO round; the stages before the patch
were not run again. The patch stage has a new step, long nets, ahead of its
slew repair. The GDS of both levels is now written with fixed dates
(``scripts/gds_fixed_dates.py``), so that a stream written again from the same
database is the same file. The partition passes the patch and trim stages
through: its databases and views came out byte for byte equal, and its GDS,
streamed with fixed dates, signed off again with ``runs/signoff.csv``
unchanged (``runs/push_lane_pass6_signoff.txt``, SIGNOFF PASS, 28 passed).
The sign-off record of the top is ``runs/fgp_array_sixth_signoff.txt``.

Why the fifth pass left 12 slew misses
--------------------------------------

A probe session on the fifth pass's ECO database (its extracted wires, the
flow SDC) showed two causes:

- The resizer's ``repair_design`` runs there with no parasitics estimate
  (EST-0027): a net that it has changed carries no wire. It buffered the
  200 um scan wire into ``wire12585`` with a BUFx2 at one end and then read
  18.8 ps of slew on it. With ``estimate_parasitics -placement`` first, it
  read the spine's taps at 204 to 214 ps against 324 to 333 ps extracted, and
  left them too.
- Set to 288 ps on every pin, the extracted slews showed 214 nets over, most
  of them spine taps of about 220 um from an INVx3 to the pins of ``u_lane_3``
  and ``u_lane_7``, and the wrapper controls (``select_wir``, ``shift_wr``,
  ``capture_wr``, ``update_wr``) and ``lane_wsi[4]`` at 500 to 640 um. The
  partitions' pins read up to 1,135 ps there; their views carry no slew
  limit, so sign-off does not judge them.

Patch
-----

Run on 14 threads in a session of its own (``flow/lib/patch.tcl``, 71
minutes, 54 of them in detailed routing).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted wires before the patch (flow SDC)
     - SS setup +10.6 ps; FF hold -3.3 ps (TNS -6.4 ps), as in the fifth pass
   * - clock slew
     - as in the fifth pass: two leaf drivers upsized, one BUFx4 for three
       registers (``patch_clock_buffer_1``)
   * - long nets
     - 214 nets over 288 ps at some pin (SS); 206 of them got 441 BUFx4
       repeaters at most 100 um apart, 8 with their loads within 100 um were
       left to the slew repair; 3 loads got none, since their only path with
       rows runs through the spine at 1.7 times their straight length:
       ``wire6823/A`` (379 against 215 um), ``wire12583/A`` (372 against
       222 um) and ``wire12585/A`` (374 against 219 um). The list is
       ``reports/patch_long_nets.txt``.
   * - slew, setup and hold repair
     - 41 slew misses: 10 cells resized, 12 buffers; no setup miss with
       5 ps; 97 hold endpoints within 10 ps, 93 hold buffers
   * - legalization and routing
     - 559 new, resized or moved cells; detailed routing of every net on its
       guides, 0 violations
   * - trim
     - SS setup +13.4 ps, FF hold -1.8 ps before; ``place6070`` BUFx2 from
       LVT to RVT, hold +3.1 ps after
   * - final (flow SDC)
     - SS setup +13.4 ps, FF hold +3.1 ps; 2 cell pins over the 320 ps slew
       limit at SS, ``wire6823/A`` at 577.5 ps and ``wire12585/A`` at
       500.5 ps; with a 320 ps limit set on every pin (a probe session on the
       final database and SPEF), 5 partition pins over,
       worst ``u_lane_7/tile_write_data[48]`` at 379.5 ps (1,135 ps before
       the patch)

A first run of the step, without the detour rule, took the three scan wires
through the spine with three repeaters each. It routed clean, but the trim
stage read setup -195.9 ps at SS from ``scan_in[35]`` through
``patch_repeater_14857`` to ``14855`` (about 130 ps a repeater on 100 um at
SS) and stopped; the step now leaves loads whose path is over 1.25 times the
straight distance (``patch_detour_ratio``). An earlier start of that run
failed ``check_placement`` after legalization because the step's loop reused
the name of the stage's record of cells, so that no resized cell was released
from its lock.

The two scan wires that stay over the limit run from the west block to the
first channel of the south row along the die's south edge on M2, below the
partitions, which block M1 to M6 over their whole width. On M6 there, 200 um
would read about 100 ps. Keeping M2 and M4 out of that strip, by routing
obstructions, with the two nets routed globally again, is the next step; it
was not tried in this pass.

Layout picture
--------------

``make picture`` (``scripts/layout_picture.py``, KLayout) drew this pass's
final GDS, with the top grid (V7 to M9) hidden, into
``runs/fgp_array_final.png``; the seventh pass's picture
(``runs/fgp_array_final.rst``) has since replaced it.

Sign-off
--------

``signoff run -j 11 --record`` (``runs/fgp_array_sixth_signoff.txt``, 95 minutes)
reads ``SIGNOFF OPEN fgp_array (not signed off): 28 passed; open:
electrical``. Slack passes every item (setup +13.5 ps, hold +1.9 ps, the
recorded figures); levels passes on the partition's fixed-date GDS; clocks,
routing, LVS and DRC pass. Electrical is open on 2 pins in every mode and
corner: ``wire6823/A`` at 577.4 ps and ``wire12585/A`` at 500.5 ps at SS.
The recorded ``power_mw`` is 275.46 (7.28 in the fifth pass, whose run
counted the partitions only by their Liberty).

Own checks on this pass's databases: flat timing passes (setup +9.0 ps in
capture at SS, hold +1.9 ps at FF, ``runs/flat_timing_sixth.txt``); scan shift
passes on all 36 chains; MBIST on the final netlists passes in 5,920 cycles
and flags the planted stuck bit; utilization 84.7%, SLVT share 7.9% of the
array's cells, idle power 3.9% of push, static IR 1.444% on VDD with the
partition's at 1.25 times the load. Port skew was not run again.

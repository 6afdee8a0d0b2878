fgp_array: fifth pass, patch and trim on the routed top
======================================================

This pass starts from the fourth pass's routed top, the database after its ECO
round (``runs/fgp_array_fourth_final.rst``), and adds two stages before the
final one: ``patch``, which mends the last misses and routes the block again
in detail on its kept guides, and ``trim``, which mends the hold misses left
after that routing by threshold-voltage swaps, with no new wire. The stages
before them were not run again: their stamps and databases are those of the
fourth pass. The partition passes both stages through, and its views came out
byte for byte equal; its sign-off again reads SIGNOFF PASS with all 18
recorded figures equal (``runs/push_lane_patch_signoff.txt``). The sign-off
record of this pass is ``runs/fgp_array_fifth_signoff.txt``.

Patch
-----

Run on 14 threads (``make patch BLOCK=fgp_array THREADS=14``, 64 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted wires before the patch (flow SDC)
     - SS setup +10.6 ps; FF hold -3.3 ps (TNS -6.4 ps); 40 pins over the
       320 ps slew limit at SS, worst ``wire6823/A`` at 615.5 ps, the same
       pins and figures as the fourth pass's sign-off
   * - clock slew
     - 4 register clock pins over 57 ps: ``clkbuf_leaf_50_clk_regs`` to
       BUFx16f and ``clkbuf_2_2_0_distributor_clk`` to BUFx12. The three
       registers 80 um from the first leaf stayed over, so they got a BUFx4
       of their own beside them (``patch_clock_buffer_114619``). The
       partitions' ``wrck`` pins (55 to 98 ps at SS) are listed, not mended,
       since sign-off's clock-pin slew does not judge them.
   * - slew, setup and hold repair
     - 66 slew misses with 10% margin: 21 cells resized, 18 buffers; no
       setup miss with 5 ps; 97 hold endpoints within 10 ps, 93 hold buffers
   * - legalization
     - 135 new, resized or moved cells; the 21 resized cells were released
       from their lock, so that they could move
   * - routing
     - new global routes for the patched nets, every other net on its
       guides; detailed routing of every net, 0 violations in 49 minutes
   * - final (flow SDC)
     - SS setup +4.5 ps; FF hold -1.8 ps on 2 endpoints, from
       ``west_rst_n`` into ``u_repack``; 12 pins over the slew limit at SS,
       worst ``wire12585/A`` at 566.8 ps and ``wire6823/A`` at 519.9 ps; no
       register clock pin over 50 ps

Two trials came before this run:

- Routing only the patched nets, with every other net's guides cleared so
  that the router kept their wires, had 294,808 markers a tenth of the way
  through the router's first pass (against 1,463 for a whole route) and was
  stopped. The cause was not found.
- The first whole run routed clean in 84 minutes on 8 threads and then failed
  ``check_placement`` on four overlaps: resized cells had kept their lock
  through legalization. The stage now releases them, checks the placement
  before routing, and writes the routed database before fill.

The two nets of the worst slews are the scan paths between the die's south
edge near x = 29 um and x = 227 um. The repair buffered each of them at one
end, and the global router again took the new net along the edge on M2
(y = 1.0 um, below the first row) for 195 um. Buffering them again would need
those nets kept off M2 there, for example by a global-routing region
adjustment on M2 along the die's edge, and another route.

Trim
----

The stage runs twice (``TRIM_STEP=choose``, then ``apply``), since
``extract_parasitics`` drops the wires' patches, the router's metal added for
minimum area: the first session extracts and chooses the swaps, which it
writes to ``reports/trim_swaps.txt``, and the second applies them to the routed
database as the patch stage wrote it. On the extracted wires, each endpoint
within 3 ps of hold at FF has the cells of its worst hold path, from the
endpoint back to the launching register, moved to a slower flavor of the same
footprint while setup through the cell stays at 10 ps or more:

- ``_41430_`` OR2x2 from SLVT to LVT to RVT: ``u_repack.owed[2]`` from
  -1.8 to +6.2 ps
- ``place6070`` BUFx2 from LVT to RVT: ``u_repack.complete[1]`` from -1.8 to
  +4.7 ps

The fillers are placed again and every signal net keeps its wire. The final
stage then read SS setup +4.5 ps and FF hold +4.7 ps.

Four trials of the trim failed and are recorded so that they are not
repeated:

- A walk of the path's pins in the wrong order swapped a clock-tree buffer
  of the launching clock (``balancebuf6957``).
- After swaps in the database, the session's running worst slack read
  -904.8 ps at SS while every group's worst path met setup; the stage now
  takes its figures from the paths.
- Swaps by ``replace_cell``, which needs the global router's incremental
  mode, lost the detailed wires of the swapped cells' nets when that mode
  ended, and the final stage read hold -28.8 ps at FF. The stage now swaps
  masters in the database and checks that every signal net keeps its wire.
- A trim in one session wrote the extracted database. Its patches were gone,
  and a whole sign-off run on it (stopped after 50 minutes, not recorded)
  failed routing on 19,936 minimum-area markers on M2 and thousands more on
  M3 to M6, and LVS on five M2 wires missing from the GDS. Slack met every
  item there, and electrical read the 12 slew misses listed above.

This may also be why routing only the patched nets failed: the patch stage
extracts before it routes, so every kept wire had lost its patches. That was
not tried again in this pass.

Sign-off
--------

``signoff run -j 13 --record`` (``runs/fgp_array_fifth_signoff.txt``, 76 minutes)
reads ``SIGNOFF FAIL fgp_array: 27 passed; failed: levels; open: electrical``.
Slack passes every item: setup +3.7 ps at SS, hold +5.4 ps at FF. Clocks,
routing, LVS and DRC pass. Electrical is open on 12 slew misses. Levels failed
because the partition's GDS had been streamed again after its last judged
run; the partition then passed again on that GDS
(``runs/push_lane_pass5_signoff.txt``), and the top's run was not repeated.

Own checks on this database: flat timing passes (``runs/flat_timing_fifth.txt``),
port skew fails (``runs/port_skew_SS_fifth.txt``), scan shift, MBIST on the final
netlists (run twice side by side by mistake, both passing with the same
figures), utilization 84.7%, SLVT 7.9% of the array, idle power 3.9% and
scaled IR 0.75% at the top all pass.

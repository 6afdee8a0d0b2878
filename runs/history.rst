Passes of both levels
=====================

The partition was signed off in its third pass. Its later builds, the one
with the mended RTL included, gave the same figures at 4 lanes.
The top took seven passes to its sign-off. The fifth to seventh passes
started again from the fourth pass's routed top after its ECO round and
changed only the patch and trim stages. A clean-checkout build then repeated
the seventh pass byte for byte. After the RTL mends the top was built again
from an empty folder, and then its stages from the ECO round on ran once
more with the SPEF read for each corner. Each pass has its own run record in this
folder, and the figures below come from them and from the run table.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Pass (run record)
     - Change
     - Sign-off
   * - first ("push_lane: stitched chains to GDS")
     - scan chains stitched, 4 of 1,239 to 1,240 flops with 10 lockups
     - OPEN, 22 passed; gatesim, rtl, slack, clocks, electrical and
       exceptions open
   * - second ("push_lane: second pass to GDS")
     - registers in place of memories, the ungated branch brought to the
       mean, ``bist_mode`` freed in the flow, input hold repaired against
       inputs 30 ps early
     - FAIL, 27 passed; hold -4.1 ps at FF on one endpoint
   * - third ("push_lane: third pass to GDS, signed off")
     - hold margin of 20 ps at the global route, 2,713 hold buffers
     - PASS, 28 passed: setup +88.3 ps at SS, hold +4.1 ps
   * - rebuild at commit 267e742
     - an empty build folder
     - PASS with the recorded figures
   * - fifth and sixth, patch and trim stages
     - passed through unchanged; GDS streamed with fixed dates
     - PASS, 28 passed on the fixed-date GDS
   * - clean checkout of commit 57f7304
     - ``make signoff THREADS=12``; databases equal to the third pass
     - PASS, 29 passed
   * - mended RTL ("Both levels built again with the mended RTL")
     - credit window at 2 or 3 lanes; an empty build folder, figures equal
       to the third pass at 4 lanes
     - PASS, 29 passed
   * - mended RTL, SPEF for each corner
     - no ECO, patch or trim round, so the database and views passed
       through unchanged
     - PASS, 29 passed, with the release bars

Top
---

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 12 22

   * - Pass
     - Change
     - Setup at SS
     - Hold at FF
     - Sign-off
   * - first
     - partition views to GDS; tree padded to the views' slowest paths
     - -313.6 ps
     - -16.2 ps
     - verdict not known; slack, electrical (166 pins), clocks and gatesim
       open
   * - second
     - spine trunk and balanced branches; top chains without end latch
     - -20.3 ps
     - -9.7 ps
     - FAIL, 23 passed; ``scan_out[35]`` shift hold -454 ps; 1,140 slew
       pins
   * - third
     - shift hold of ``scan_out[35]`` kept at the common edge; hold repaired
       on the placement estimate
     - -247.0 ps
     - -3.9 ps
     - FAIL, 26 passed; 32 slew pins
   * - fourth
     - hold repaired after the tree with 15 ps in hand and on the global
       routes; ECO round on the extracted wires
     - +11.1 ps
     - -2.8 ps
     - OPEN, 26 passed; 40 slew pins, clock-pin slew 63.2 ps at TT
   * - fifth
     - patch stage (clock leaves, slew, setup and hold, block routed again
       on kept guides) and trim stage (threshold-voltage swaps)
     - +3.7 ps
     - +5.4 ps
     - FAIL, 27 passed; levels failed on a re-streamed partition GDS; 12
       slew pins
   * - sixth
     - 441 repeaters on 206 long nets in the patch stage; GDS with fixed
       dates
     - +13.5 ps
     - +1.9 ps
     - OPEN, 28 passed; 2 slew pins
   * - seventh
     - patch moves guides of runs over 100 um along the edge strips from
       M2 to M6
     - +11.1 ps
     - +2.2 ps
     - PASS, 29 passed
   * - clean checkout
     - ``make signoff THREADS=12`` at commit 57f7304
     - +11.1 ps
     - +2.2 ps
     - PASS, 30 passed (levels and record judged)
   * - mended RTL
     - the RTL mends and the views' pin slew limit, from an empty build
       folder; ECO round without buffer removal; clock balance in the trim
     - +21.3 ps
     - +4.3 ps
     - FAIL, 28 passed; slew of 15 pins (up to 327.0 ps at FF) and the
       new layout's record
   * - mended RTL, SPEF for each corner
     - ECO, patch, trim and final stages again with the SPEF read for each
       loaded corner, so that FF is repaired on its extracted wires
     - +10.2 ps
     - +4.7 ps
     - PASS, 29 passed (record written), then 30 passed with the release
       bars; slew at most 298.6 ps

Setup and hold are each pass's worst figures in the run table, and for the
first pass those of its sign-off run, whose verdict was not recorded.

What each pass closed
---------------------

- **Setup.** The first pass padded every branch to the partition pin plus
  its view's slowest paths and ran 100 ps late everywhere. The second hung
  the partitions on a trunk of repeaters along the spine and balanced each
  branch to the latest. The third lost 226 ps at the tile input to hold
  buffers placed on the placement estimate. From the fourth pass on, hold is
  repaired after the tree with 15 ps in hand and again on the global routes,
  and the ECO round repairs setup and hold on the extracted wires and routes
  the block again.
- **Hold and clock-pin slew.** The fifth pass added the patch stage, which
  upsizes or buffers clock leaves and repairs slew, setup and hold on the
  extracted wires before routing again on the kept guides, and the trim
  stage, which mends the last hold misses by threshold-voltage swaps with no
  new wire.
- **Slew.** Misses fell from 1,140 pins (second pass) to 40 (fourth) and 12
  (fifth). Ten of the twelve were spine taps of about 220 um. The sixth pass
  puts repeaters at most 100 um apart on every net whose extracted slew is
  over 288 ps at any pin, partition pins included (441 repeaters on 206
  nets), since the resizer sees no wire on a net that it has changed. The
  partitions' input pins fell from up to 1,135 ps to 380 ps.
- **The last two slew misses.** Two scan wires of about 200 um from the first
  channel of the south row to the west block ran on M2 along the strip
  between the partitions and the die's south edge (577 and 501 ps at SS).
  The incremental global router does not see obstructions made in the patch
  stage, so the seventh pass moves the guides of any such run over 100 um
  from M2 or M4 to M6, with via guides at its ends. The three runs routed on
  M6 with no violation.
- **Levels.** The fifth pass's top failed ``levels`` because the partition's
  GDS had been streamed again with a new date. GDS files are now written
  with fixed dates, so a stream from the same database is the same file.
- **Flat timing.** The flat run counts the top's port budgets from the mean
  clock arrival at the top's own registers, as the top's sign-off does, and
  passes in every mode and corner from the fifth pass on (seventh pass:
  setup +7.0 ps in capture at SS, hold +2.2 ps at FF).
- **Scan and reset.** The top's shift hold at ``scan_out[35]`` (third pass),
  a core reset at the tile-number wrap, a test of deep FMA cancellations,
  and the RTL freeze at commit 81e768a.

What stayed open
----------------

The port-register skew across the levels failed in every pass that ran it:
6,712 of 11,442 pairs beyond 30 ps at SS in the fifth pass (worst
-208.0 ps) and 8,362 of 13,329 in the seventh (worst -228.1 ps). The
growth lies in the ``tck`` pairs of six partitions and was not traced. FF
was not run in either, since the target stops at the first corner that
fails. The cause is traced in the run record "Port-register skew across the
levels: cause".

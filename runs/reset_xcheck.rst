Four-state reset check
======================

We simulated the RTL of both levels in four-state Icarus (``iverilog -g2012``,
version 13.0) from power-up, with every register starting unknown, and checked
that no control output is unknown after reset. ``make reset-xcheck`` runs
``scripts/reset_xcheck.py``, which writes a bench for the level, builds it with
the files of the level's design description, the macro model and the kit's
cell models as libraries, and judges the outputs. It takes a file list with
``--files``, so that the same check can run on a netlist. The whole target ran
in 8 s.

Stimulus
--------

Every reset falls at time zero and rises on a falling edge of its clock once
its minimum length from the specification, section Clocks, resets and idle
power, has passed. Every data, valid and ready input is held at 0, with one
exception. The partition's ``lane_enable`` is held at 1, as the top's reset
mask leaves every partition, so that the enabled paths are the ones checked.
The run lasts 400 ``clk`` cycles after the last release.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Period
     - Reset
     - Length
     - Released at
     - Window
   * - ``fgp_array``
     - ``clk``
     - 1.25 ns
     - ``rst_n``
     - 16 cycles
     - 20 ns
     - 12 cycles
   * - ``fgp_array``
     - ``ring_clk``
     - 10 ns
     - ``ring_rst_n``
     - 4 cycles
     - 40 ns
     - 3 cycles
   * - ``fgp_array``
     - ``tck``
     - 40 ns
     - ``trst_n``
     - 4 cycles
     - 160 ns
     - 3 cycles
   * - ``push_lane``
     - ``clk``
     - 1.25 ns
     - ``rst_n``
     - 16 cycles
     - 20 ns
     - 3 cycles
   * - ``push_lane``
     - ``wrck``
     - 40 ns
     - ``wrstn``
     - 4 cycles
     - 160 ns
     - 1 cycle

Each output is sampled once per ``clk`` cycle, on the falling edge, and is
judged from the end of the settling window of its domain's reset until the end
of the run. The window counts the two synchronizer stages, the reset registers
behind them and the output register. At the top the result port is the deepest
of these on ``clk``, with 2 synchronizer stages, 4 spine stages, 4 collector
columns, the west register and the valid register. In the partition the pin
reset passes 2 registers before the output registers, and ``wrstn`` acts on
the wrapper registers directly. An output with an unknown or floating bit in
any judged cycle fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Output
     - Judged from
     - Cycles
     - Unknown
     - Result
   * - ``push_lane``
     - ``lane_in_credit``
     - 23.75 ns
     - 511
     - 0
     - pass
   * - ``push_lane``
     - ``lane_out_valid``
     - 23.75 ns
     - 511
     - 0
     - pass
   * - ``push_lane``
     - ``lane_out_last``
     - 23.75 ns
     - 511
     - 0
     - pass
   * - ``push_lane``
     - ``tile_buffer_free``
     - 23.75 ns
     - 511
     - 0
     - pass
   * - ``push_lane``
     - ``lane_busy``
     - 23.75 ns
     - 511
     - 0
     - pass
   * - ``push_lane``
     - ``bist_chain_out``
     - 23.75 ns
     - 511
     - 0
     - pass
   * - ``push_lane``
     - ``wso``
     - 200 ns
     - 370
     - 0
     - pass
   * - ``fgp_array``
     - ``particle_in_tready``
     - 35 ns
     - 502
     - 0
     - pass
   * - ``fgp_array``
     - ``tile_in_tready``
     - 35 ns
     - 502
     - 0
     - pass
   * - ``fgp_array``
     - ``result_out_tvalid``
     - 35 ns
     - 502
     - 499, from 38.75 ns
     - fail
   * - ``fgp_array``
     - ``ring_out_valid``
     - 70 ns
     - 474
     - 0
     - pass
   * - ``fgp_array``
     - ``tdo_en``
     - 280 ns
     - 306
     - 0
     - pass

Both readies end high, as the core takes the ring registers' reset values as
its configuration. ``tdo_en`` stays low for the whole run, so ``tdo`` is never
judged. Of the data outputs, ``lane_out_data`` and ``result_out_tdata`` stay
unknown, as no result has been written, and ``ring_out_data``, ``tdo`` and
both ``scan_out`` buses are known throughout. The partition passes 7 of 7 and
the top 4 of 5, so the target fails.

The unknown valid at the top
----------------------------

``result_out_tvalid`` is unknown because the core leaves reset before the
partitions' wrapper instruction registers have been reset. The partitions'
``wrstn`` comes from the TAP's wrapper control, which registers it on ``tck``.
It falls at the first rising edge of ``tck`` (20 ns), and the wrapper
instruction register takes BYPASS at the second (60 ns). Until then the
wrapper's INTEST and EXTEST selects are unknown, and so are the partitions'
outputs, ``lane_in_credit`` and ``lane_busy`` among them. The core's reset
ends at 23 ns and the partitions' at 25.6 ns. From there the distributor's
credit counters, the merge stages' FIFO counts and the output ports' counts
take in the unknown credit pulses and keep them, because they count and are
not reset again. The immediate assertions on these counters fail as well, and
the simulation goes on.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Failures
   * - ``output_port`` line 71, credit count overflow
     - 4044
   * - ``lane_credits`` line 27, take without a credit
     - 244
   * - ``result_fifo`` line 47, read from an empty FIFO
     - 5537
   * - ``result_fifo`` line 48, write to a full FIFO
     - 1686
   * - ``result_merge`` line 200, credit count overflow
     - 1512

On silicon the same order lets a partition's wrapper instruction register
power up in INTEST or EXTEST, so that the core counts credit pulses that no
partition sent. To confirm the cause we held ``rst_n`` longer in a copy of the
generated top bench, outside the target. Released at 50 ns, the valid stays
unknown. Released at 55 ns to 60 ns, all five outputs pass, but the credit
counters still take a few unknown pulses and the assertion in
``lane_credits`` fails 28 to 2 times. Released at 62.5 ns or later, every
output passes and no assertion fails. The partition's own run passes only
because ``wrck`` rises at 20 ns, before the partition's reset registers
release.

Either the reset order joins the specification, with ``rst_n`` released only
after two rising edges of ``tck`` under ``trst_n`` and the spine's stages
after them, or the wrapper stops depending on it. We changed no RTL.

Check on a bad input
--------------------

The fault ``tests/faults/slot_particle_reset.patch`` removes the reset of the
slot's particle flag in ``lane_input_port``. The script applies it to a copy
of the file under ``build/reset_xcheck`` and builds the partition with the
copy. The target requires that run to exit with 1 and to report
``lane_busy``. It printed::

   push_lane: rtl/lane/lane_input_port.v replaced by a copy with tests/faults/slot_particle_reset.patch
   push_lane: 3 Icarus warnings on ifnone paths of the cell models, ignored
   PASS lane_in_credit: known in all 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), ends at 0
   PASS lane_out_valid: known in all 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), ends at 0
   PASS lane_out_last: known in all 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), ends at 0
   PASS tile_buffer_free: known in all 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), ends at 1
   FAIL lane_busy: unknown in 511 of 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), first at 23.750 ns
   PASS bist_chain_out: known in all 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), ends at 0
   PASS wso: known in all 370 cycles from 200.000 ns (wrstn released at 160.000 ns, 1 wrck cycles), ends at 0
   DATA lane_out_data: unknown in 511 of 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), not judged
   DATA scan_out: unknown in 0 of 511 cycles from 23.750 ns (rst_n released at 20.000 ns, 3 clk cycles), not judged
   push_lane: 6 passed, 1 failed

The flag holds its value until a particle starts, so without its reset it
stays unknown, and ``lane_busy`` with it.

Limits
------

Icarus does not support the edge-sensitive ``ifnone`` paths of the kit's
sequential cells and ignores them with a message, which does not matter
without delays. The script counts these messages and stops on any other build
error, and on an input port of the level that the bench leaves unconnected.
The run covers power-up with every reset asserted together. It does not cover
one domain's reset while the others run. The netlists were not yet written
then, and their run is below.

Fix and rerun
-------------

The first run of the top failed::

   FAIL result_out_tvalid: unknown in 499 of 502 cycles

The partitions' ``wrstn`` was a register on ``tck``, and the wrapper
instruction took WS_BYPASS only at the second ``tck`` edge (60 ns), after the
core had left reset (23 ns). Until then the INTEST and EXTEST selects were
unknown, so the partitions' outputs were too, and the credit counters of the
distributor, the merge stages and the output ports took unknown pulses and
kept them. ``wrstn`` now falls with the asynchronous assertion of the TAP
reset, and it clears the wrapper instruction asynchronously. The rerun gave::

   push_lane: 7 passed, 0 failed
   fgp_array: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Output
     - Before
     - After
   * - ``result_out_tvalid``
     - unknown in 499 of 502 cycles
     - known in all 502
   * - other control outputs
     - known
     - known

Final netlists
--------------

``make reset-xcheck-netlist`` runs the same benches on the seventh pass's
final netlists, with the kit's cell models and wrappers for the L and SL
cells (3 minutes 41 seconds). A copy of the partition netlist in which the
pin reset register ``reset_pin$_DFF_P_`` takes its own QN at its D input
never leaves its unknown power-up state, and the target requires that run to
fail on ``lane_busy``. It printed ``push_lane: 1 passed, 6 failed``, with
only ``wso`` known. The netlists themselves gave::

   push_lane: 7 passed, 0 failed
   fgp_array: 5 passed, 0 failed

with every figure as on the RTL: the readies end at 1, ``result_out_tvalid``,
``ring_out_valid`` and ``tdo_en`` at 0, and ``ring_out_data``, ``tdo`` and
both ``scan_out`` buses are known throughout.

A probe copy with that register's D pin tied to 1 instead, so that the
partition is never reset, passed all 7 outputs, with ``lane_busy`` ending at
1 and ``tile_buffer_free`` at 0. The check finds outputs left unknown, and a
reset whose absence leaves known but wrong values passes it.

Power-up order and assertions
-----------------------------

The bench's resets now start high and fall at time zero once every process
waits (``#0``), so that the asynchronous clears see an edge rather than an
unknown turning to 0 in a race. At the top ``trst_n`` is released first
(160 ns) and ``rst_n`` at the next falling edge of ``clk`` after both its own
16 cycles and that release (161.25 ns), as at power-up, since the spine
stages that carry the partitions' credits have no reset. Every failed
assertion now fails the run, each place counted once, where it was a note
before. ``--no-trst`` leaves ``trst_n`` high throughout, with ``rst_n``
released after its own length.

``make reset-xcheck`` (8 s) gave ``push_lane: 7 passed, 0 failed`` and
``fgp_array: 5 passed, 0 failed``, the top's ``clk`` outputs judged from
176.25 ns in 420 cycles, and the fault copy still failed on ``lane_busy``.
On the RTL, ``--no-trst`` fails on ``result_out_tvalid`` (unknown in 530 of
533 cycles from 38.75 ns) and on five assertion places, among them
``rtl/top/lane_credits.v:42`` (4,328 times).

``make reset-xcheck-netlist XCHECK=build/h_bench/reset_xcheck`` (Icarus,
one thread) now also requires the top netlist without ``trst_n`` to fail on
``result_out_tvalid``, so that the top has a run with an unknown control
output, as the partition has with its looped copy. It printed::

   FAIL particle_in_tready: unknown in 496 of 533 cycles from 35.000 ns (rst_n released at 20.000 ns, 12 clk cycles), first at 81.250 ns
   FAIL tile_in_tready: unknown in 496 of 533 cycles from 35.000 ns (rst_n released at 20.000 ns, 12 clk cycles), first at 81.250 ns
   FAIL result_out_tvalid: unknown in 530 of 533 cycles from 35.000 ns (rst_n released at 20.000 ns, 12 clk cycles), first at 38.750 ns
   PASS ring_out_valid: known in all 505 cycles from 70.000 ns (ring_rst_n released at 40.000 ns, 3 ring_clk cycles), ends at 0
   FAIL tdo_en: unknown in 465 of 465 cycles from 120.000 ns (trst_n released at 0.000 ns, 3 tck cycles), first at 120.000 ns
   fgp_array: 1 passed, 4 failed

The looped partition copy failed 6 of 7 as before, and the netlists
themselves gave ``push_lane: 7 passed, 0 failed`` and
``fgp_array: 5 passed, 0 failed`` with the top's ``clk`` outputs judged
from 176.25 ns. The whole target took 7 minutes 18 seconds.

The unknown ring response
-------------------------

An earlier four-state run of the top netlist left the ring response unknown.
It was a run of the MBIST top bench on the first top netlists, made before
the RTL freeze changed the stream buffer and the order of the chains, and
neither that netlist nor its log was kept, so it cannot be run again. What
is known:

- This check sends no ring frame, so it sees no ring response. It judges
  ``ring_out_valid``, and ``ring_out_data`` stays known in every run above,
  the top netlist without ``trst_n`` included.
- On the seventh pass's netlists the MBIST top bench in Icarus, with the old
  stimulus, read every ring response known (``runs/mbist_bench_rtl.rst``).
- A ring read of STATUS returns the drained flag, which the credit counters
  and the collector's counts feed. With ``trst_n`` not asserted before the
  core leaves reset, the top netlist above leaves those counts, both readies
  and ``result_out_tvalid`` unknown, so a STATUS read would return unknown
  bits. The old MBIST bench released ``trst_n`` after ``rst_n``, with no edge
  at time zero. That is a likely cause, but it was not reproduced on a
  netlist.

We spent under an hour on it and did not trace it further. Every bench now
resets the TAP first, and the MBIST bench counts an unknown ring response as
an error.


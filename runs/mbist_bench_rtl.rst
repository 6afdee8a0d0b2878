MBIST top bench on the RTL: the lane_credits assertion
======================================================

``tests/netlist/mbist_top_tb.sv`` is written for the final netlists
(``make mbist-netlist``), where it passes. Run on the RTL in Icarus (every
file under ``rtl/``, ``tb/tap_master.sv``, ``tb/ring_master.sv`` and the
macro model, built with ``iverilog -g2012``), it still passes, in 5,920 cycles
with no fail flag. But 12 immediate assertions in ``lane_credits`` fail first::

   ERROR: rtl/top/lane_credits.v:42:
          Time: 30625  Scope: mbist_top_tb.dut.u_credits.g_lane[7]
   ...
          Time: 41875  Scope: mbist_top_tb.dut.u_credits.g_lane[3]

The same RTL built with Verilator 5.046 and ``--assert`` (seeds 1 to 4, random
initial values) fails no assertion.

Cause
-----

A probe module printed the distributor's credit counters and the partitions'
``lane_in_credit`` on each ``clk`` edge:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Reset at the counters
     - ``lane_in_credit``
     - Credit pulses at the counters
     - Counters
   * - 26.875
     - asserted
     - unknown
     - unknown
     - 0
   * - 28.125
     - asserted
     - 0
     - unknown
     - 0
   * - 29.375
     - released
     - 0
     - unknown in columns 1 to 3
     - 0
   * - 30.625
     - released
     - 0
     - unknown in columns 2 and 3
     - unknown

The bench declares ``trst_n`` as 0 from time 0, so it never falls. The TAP's
reset synchronizer models its asynchronous clear on the falling edge, and so it
stays unknown until the first rising edge of ``tck`` at 27.1 ns. ``wrstn``
and the partitions' wrapper selects stay unknown with it, and so does every
partition output (a second probe saw ``tap_rst_sync_n``, ``wrstn`` and
``lane_in_credit`` turn known at 27.1 ns). The bench releases ``rst_n`` at
24.7 ns, before that edge, and the synchronized reset reaches the counters at
29.4 ns. The
spine stages that carry ``lane_in_credit`` west have no reset, and they still
hold the unknown when the credit counters leave reset. The counters then stay
unknown, and each later check of the assertion reads an unknown and fails.

A copy of the bench in which ``trst_n`` starts at 1 and falls at 0.05 ns gave
known credit pulses and counters throughout, no assertion failure, and the
same result (5,920 cycles, fail flags 0).

What it left, and the fix
-------------------------

On silicon the synchronizer is held clear while ``trst_n`` is low, so
``wrstn`` is low from power-up, as the plan states under IEEE 1500 wrapper.
The credit counters rely on it: the spine stages that carry
``lane_in_credit`` have no reset, so every partition's credit output must be
known and low for the depth of those stages (up to 4 cycles) before the
core's reset ends. That holds whenever ``trst_n`` is asserted at power-up,
or the TAP is in Test-Logic-Reset, before ``rst_n`` is released. The RTL
stays as it is. The benches now give the TAP that power-up reset, and no
failed assertion passes a run.

- Every bench drives ``trst_n`` high only for the initialization at time
  zero and low from the end of that time step (``#0``), once every process
  waits, so that the asynchronous clears see a falling edge in Icarus and in
  Verilator alike. ``trst_n`` is released after 4 ``tck`` cycles, before
  ``rst_n``: in ``tests/netlist/mbist_top_tb.sv``, in the top bench's
  power-up and its random start (``test=reset_all``), in the smoke bench and
  in the benches that ``scripts/reset_xcheck.py`` and
  ``scripts/scan_shift.py`` write. The other resets fall at time zero in
  the same way.
- ``scripts/mbist_netlist.py``, ``scripts/scan_shift.py`` and
  ``scripts/reset_xcheck.py`` fail a run on any line in which Icarus or
  Verilator reports a failed assertion or an ``$error`` (``ERROR:``,
  ``FATAL:``, ``%Error:``, ``%Fatal:``). Icarus goes on after one, and
  Verilator stops with a nonzero code, which the scripts now read as a
  failed run rather than one that could not run. The smoke bench's script
  and the push unit test fail on the same lines, and the partition's unit
  script already did.
- ``mbist_netlist.py top --rtl`` runs the MBIST top bench on the design
  description's RTL in Icarus, and ``--no-trst`` leaves ``trst_n`` high
  throughout and ends the run 400 ``clk`` cycles after the core's reset.
  ``make mbist-netlist`` requires that run to fail on ``lane_credits``
  before the RTL and netlist runs count.

.. list-table:: MBIST top bench on the RTL, Icarus
   :header-rows: 1

   * - Stimulus
     - Failed assertions
     - Result
   * - ``trst_n`` low from time 0 without an edge, released after ``rst_n`` (before)
     - 12, all ``rtl/top/lane_credits.v:42``
     - passed (5,920 cycles, fail flags 0)
   * - ``trst_n`` falls at time 0, released before ``rst_n`` (now)
     - 0
     - ``PASS top RTL: icarus build 9 s, run 9 s, done seen 5920 clk cycles after the start, fail flags 0000000000000000``
   * - ``trst_n`` never asserted (``--no-trst``)
     - 11,435 at 5 places
     - fails, as it must

The negative run printed::

   FAIL top RTL, trst_n never asserted: icarus build 8 s, run 4 s: 3236 failed assertions at rtl/lane/output_port.v:92, 516 failed assertions at rtl/top/lane_credits.v:42, 4426 failed assertions at rtl/top/result_fifo.v:62, 1652 failed assertions at rtl/top/result_fifo.v:63, 1605 failed assertions at rtl/top/result_merge.v:215

The old bench was run again for the first row, from the previous commit's
copy, by hand with ``iverilog -g2012`` on the same files.

Four-state run on the final netlists
------------------------------------

``python3 scripts/mbist_netlist.py top --simulator icarus`` on the seventh
pass's final netlists of both levels (Icarus, four-state, 254 s of
simulation) printed::

   PASS top: icarus build 66 s, run 254 s, done seen 5920 clk cycles after the start, fail flags 0000000000000000

The bench compares every ring read of the status register and the IDCODE
with ``!==``, so an unknown response would have counted as a bench error,
and it counted none. An earlier four-state run of the top netlist, whose
record was not kept, had left the ring response unknown. We did not see that
again. What is known of it is in ``runs/reset_xcheck.rst``.

The smoke bench (``tests/unit/run_fgp_array_smoke.sh``) and the push unit
test were changed in the same way but not run here.

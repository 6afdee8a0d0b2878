Scan protocol check
===================

The flow's SDC times func with ``scan_en`` and ``test_mode`` free, with a
multicycle of 8 (setup 8, hold 7) from them and to ``scan_out``. That holds
only if the tester changes these pins at shift-cycle boundaries, eight
``clk`` cycles (10 ns) apart, inside the 40% input budget after the
boundary, and strobes ``scan_out`` there. Until now no bench judged it, and
the scan shift bench itself pulsed ``scan_en`` low for 0.5 ns in the middle
of every shift cycle to see the chain-end gate.

Check
-----

``tb/scan_protocol.sv`` takes ``clk``, ``scan_en`` and ``test_mode``. Its
boundaries fall every 10 ns from the first rising edge of ``clk``, counted in
whole picoseconds. It counts an error when:

- ``scan_en`` or ``test_mode`` changes more than 0.5 ns after a boundary,
- either pin changes twice within 10 ns,
- a bench samples ``scan_out`` (it calls ``strobe()``) anywhere but on a
  boundary.

The scan shift bench of ``scripts/scan_shift.py`` and the top bench
``tb/fgp_array_tb.sv`` instantiate it, and its errors fail both. These are
the only benches that move the two pins. The others tie them to 0.

The scan shift bench now samples ``scan_out`` at each boundary before its
rising edge. To see the chain-end gate it pauses every eighth shift cycle:
``scan_en`` falls 0.1 ns after that cycle's edge, ``clk`` stays low for two
boundaries, and ``scan_out`` is sampled with ``scan_en`` low at the first of
them, where ``scan_en`` rises again. The top bench changes ``test_mode``
under reset at the next boundary (``next_boundary()``) instead of at a
random point in a cycle. In the scan bench the TAP's reset (the wrapper's in
the partition) falls at time zero and is released before the others, ahead
of the first clock edge.

Runs
----

``make scan-shift THREADS=1 NETSIM=build/h_bench/netsim`` took 11 minutes 10
seconds (partition builds 165 to 177 s, top build 293 s). The damaged
copies failed as before, and the new negative run, with ``scan_en`` pulsed
low for 0.5 ns in the middle of shift cycle 100
(``--break-protocol 100``), failed on the protocol alone::

   FAIL scan protocol: 2 violations, first at 1223.000 ns: scan_en changed 8.000 ns after the shift-cycle boundary at 1215.000 ns

The clean runs gave::

   PASS scan protocol: 637 changes of scan_en and test_mode and 2871 scan_out samples, all on shift-cycle boundaries 10 ns apart
   push_lane: 4 chains of 1239 to 1240 flops, all pass
   PASS scan protocol: 683 changes of scan_en and test_mode and 3084 scan_out samples, all on shift-cycle boundaries 10 ns apart
   fgp_array: 36 chains of 1239 to 1335 flops, all pass

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Samples with ``scan_en`` low
     - Of them with the chain end high
   * - ``push_lane``
     - 4 of 4 pass
     - 327 a chain, all 0
     - 168 to 192
   * - ``fgp_array``
     - 36 of 36 pass
     - 350 a chain, all 0
     - 170 to 220

The partition's negative run shares the clean run's Verilator build, which
the script keeps while the command and the content of its files are
unchanged.

What is not covered
-------------------

The check judges the bench's stimulus, not the tester's. The window of
0.5 ns is the SDC's input budget in func. Zero-delay simulation cannot tell
a change at the boundary before its edge from one after it, so both pass.
The top bench was run under this check by the sign-off bench command
(``runs/idle_enables.rst``).

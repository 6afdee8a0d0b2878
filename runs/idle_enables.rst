Idle enables in the top bench
=============================

Idle power is set by gating: each partition's root gate closes when it holds
no particle, marker, tile write, result or BIST work, each unit's gate below
it follows its unit, and the top gates its loader, distributor, collector
and MBIST sequencer by their traffic. No output shows a gate or an SRAM read
left on, so the sign-off's mutant check kept three survivors at the top
that do only that:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect
   * - 14
     - ``rtl/top/fgp_array.v:720``, ``!rst_core_n`` stuck at 1 in ``mbist_clock_enable``
     - MBIST sequencer's gate always open
   * - 104
     - ``rtl/lane/tile_cache.v:177``, ``issue_read`` stuck at 1 in ``read_a`` of ``u_lane_2``
     - the A macros of ``u_lane_2`` read whenever the cache clock runs
   * - 108
     - ``rtl/lane/output_port.v:97``, the first four terms of ``active`` stuck at 1 in ``u_lane_6``
     - output gate and root gate of ``u_lane_6`` always open

Check
-----

``tb/fgp_array_tb.sv`` counts the array as idle after 128 ``clk`` cycles in
which the core and ring resets are released, ``test_mode`` is low, no MBIST
run is under way, no wrapper is in WS_EXTEST or WS_INTEST, neither input
stream is valid, ``result_out_tvalid`` is low, no ring frame arrives and no
result is due. The 128 cycles cover the last tile write, marker and credit,
and a configuration change taken from the ring, which the core applies
after 32 drained cycles and which holds the loader for up to 31 more. While
idle, each of the 56 clock gates' enables (8 at the top, 6 in each
partition) and the read of each of the 64 macros (``ce_in`` high with
``we_in`` low) must be low. Each signal high in a judged cycle is a bench
error, once a quiet stretch, so the run ends in BENCH FAIL.

The check reads the enables inside ``dut``. The sign-off's bench rules do
not let a bench reach inside ``dut``, its mutant runs use a flattened top
and its gate-level runs a netlist, where none of these names exists. The
check is therefore built only with ``IDLE_ENABLES`` defined, by
``scripts/idle_enables.py`` (``make idle-enables``), and the sign-off's
runs build the bench without it.

Runs
----

``scripts/idle_enables.py`` builds the bench and the RTL of the design
description with Verilator (one build, THREADS=1, about 2 minutes) and
runs the twelve runs of the design description. On the design every run
passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Idle cycles judged
   * - ``test=workload``
     - 1,393
   * - ``test=stalls`` (seeds 1 and 2)
     - 1,434 and 1,588
   * - ``test=malformed``
     - 1,398
   * - ``test=stress``
     - 2,772
   * - ``test=wrap``, ``test=wrap_reset``
     - 1,395 and 2,768
   * - ``test=reset_core``, ``test=reset_ring``, ``test=reset_all``
     - 2,771, 3,865 and 7,542
   * - ``test=config``
     - 7,417
   * - ``test=tap``
     - 328,253

Two first drafts failed on the design and were corrected from the
specification, not from the RTL. A 64-cycle window without ring frames
flagged the loader's gate in ``test=config``: a mask write is a
configuration change, and the loader waits for the free flags after it.
The random start of ``test=reset_all`` flagged the partitions' gates before
the core had ever been reset, so nothing is judged before the first reset.

``--mutant N`` writes a copy of the RTL with the mutant's change under the
output folder. A change in a partition module is confined to its lane by
copies of that module and of ``push_lane`` under new names, which that lane
alone instantiates. Each copy failed in its first run::

   FAIL mutant 14 test=workload: verilator 120 s, 1393 idle cycles judged: 2 idle errors, first: clock gate u_gate_mbist enabled after 128 quiet cycles
   FAIL mutant 104 test=workload: verilator 120 s, 1393 idle cycles judged: 8 idle errors, first: SRAM u_lane_2.u_cache.u_bank_0_a read after 128 quiet cycles
   FAIL mutant 108 test=workload: verilator 107 s, 1393 idle cycles judged: 4 idle errors, first: clock gate u_lane_6.u_root_gate enabled after 128 quiet cycles

The sign-off's own bench check, ``signoff run -j 1 --only bench
signoff/fgp_array.toml`` (2 minutes 47 seconds), builds the bench without
the check but with the scan protocol checker and the new power-up order,
and printed::

   PASS  bench        17 of 17 items passed, 163 s
   figures: bench_cycles_per_particle=13.551 bench_partition_cycles_per_particle=109.45 bench_latency_max=219 bench_mbist_cycles=9704
   SIGNOFF PARTIAL fgp_array (not signed off): 1 passed; not run: lock, design, coverage, mutants, ...

The figures are those of the recorded sign-off run.

What is left
------------

The three mutants are caught by the project's own check, but the sign-off's
mutant count still lists them as survivors, since its runs cannot build the
check. The other two survivors at the top keep their reasons: 10, bit 31 of
a leading-zero count that the sums never reach (they stay below 2^39), and
13, an inverted ``last_pipe`` bit in the MAC buffer's enable, which is
equivalent. The sign-off mutant run was not repeated here.

push_lane: second pass to GDS
=============================

This pass rebuilt the partition from synthesis to GDS on 8 threads, after
the first whole sign-off (``runs/push_lane_first_final.rst``) had left
gatesim, rtl, clocks, electrical and hold open. It is the database of the
recorded sign-off run ``runs/push_lane_second_signoff.txt``.

Causes and fixes
----------------

- **gatesim.** Assertions fired at the first clock edges of a netlist run
  from random registers, and the bench's reset pins started low, with no
  edge for the synchronizers' asynchronous clear. Each module's checks now
  start after its first reset of eight cycles, and the bench drops the resets
  1 ps into the run. All 22 netlist runs pass.
- **rtl.** Synthesis had built the push register file, the output queue and
  the result repack slots as memories and widened the register file's words,
  so 764 flops no longer matched their RTL bits. They are plain registers
  now, and the check passes.
- **clocks.** The tree builder had delayed the ungated branch below ``clk``
  (the input stage and the port registers) by 14 BUFx12 delay buffers, to
  86.6 ps after the mean register arrival at SS. The clock stage now removes
  them one at a time until the branch meets the mean (3 removed, 456.4 to
  393.2 ps against 394.0 ps on placement parasitics). Port skew passes at
  every corner.
- **electrical.** The flow's SDC left ``bist_mode`` under case analysis, so
  no buffer went on its port. It is free in the flow now.
- **hold at the inputs.** A first route of this pass (same tree) missed hold
  at FF by 16.0 ps on 69 endpoints, all input ports into their first
  register, since detailed routing delays the input stage's clock branch by
  about 25 ps. A global margin of 35 ps gave 6,705 endpoints to repair and was
  stopped. The flow's SDC instead repairs those ports against inputs that
  change 30 ps early, which took the tree stage from 660 to 1,197 hold
  buffers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synth
     - 46,114 cells, 8,708 um2
   * - place
     - 44,673 cells, 50.4% of the core, WNS +134.5 ps at SS (ideal clocks);
       four chains of 1,239 to 1,240 flops, 10 lockup latches
   * - cts
     - SS setup +44.8 ps, hold +13.7 ps (SS) and +6.1 ps (FF) against the
       flow's 30 ps early inputs; 1,197 hold buffers
   * - route, global
     - no overflow; SS setup +9.2 ps, hold +6.1 ps at FF after repair
   * - route, detailed
     - 0 violations after 17 minutes
   * - final (flow SDC)
     - SS setup +94.1 ps; FF hold -12.0 ps, but only against the flow's
       30 ps early inputs
   * - stream
     - 74 MB GDS

Sign-off
--------

The whole run gave 27 checks passed and one failed, slack::

    FAIL  slack        92 of 96 items passed, 698 s
          fail hold/func/FF: -0.004082 ns (at least 0), u_cache.u_bank_3_b.bist_fail$_SDFFE_PP0P_/QN
          to bist_chain_out$_SDFF_PP0_/D; 1 of 10762 endpoints miss, by 0.004082 ns in all

Setup is +94.1 ps at SS, power 33.4 mW, and drc, lvs, ir, rtl, gatesim,
clocks, electrical and mutants pass. The one hold miss is an internal path of
4.1 ps at FF, the same in every mode. It is listed in ``signoff/pending``,
and a run of the slack check with that row reads OPEN.

A one-buffer ECO on the routed database did not work. The ECO stage first
took the tree's buffers and the taps (FIRM and FIXED) for new cells and
removed the wires of 457 nets, which is where the million markers of the
first pass came from. With that mended, 2 nets were to be routed again, but
the incremental global route left 1,338 nets whose pins its guides missed,
and the detailed router crashed (exit 139). No round runs.

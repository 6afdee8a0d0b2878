Sign-off and own checks on the build with the clock balance
===========================================================

The build of ``runs/fgp_array_balance.rst``: the seventh pass's partition,
and its top up to the patch stage, with the trim and final stages run again
with the clock balance across the levels, on 12 threads.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run -j 3 signoff/push_lane.toml``
     - ``SIGNOFF PASS push_lane: 29 passed`` (``runs/balance_push_lane_signoff.txt``)
   * - ``signoff run -j 10 signoff/fgp_array.toml --record``, started beside the partition's run
     - ``SIGNOFF FAIL fgp_array (not signed off): 28 passed; failed: levels`` (``runs/balance_fgp_array_signoff_first.txt``)
   * - ``signoff run -j 1 signoff/fgp_array.toml --only levels``, after the partition's run
     - ``PASS levels 1 of 1 items passed``, ``SIGNOFF PARTIAL``
   * - ``signoff run -j 14 signoff/fgp_array.toml --record``, after the partition's run
     - ``SIGNOFF PASS fgp_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`` (``runs/balance_fgp_array_signoff.txt``)

The first top run judged ``levels`` at its start, before the partition's
run had written its report:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail push_lane: no run of its own has judged this GDS; see 'signoff help levels'

Its other 28 checks passed. Without ``levels`` the power figure counts the
top's own cells only (7.43 mW against 275.46 mW with the partitions), so its
figures were not kept in ``runs/signoff.csv``. The partition's figures equal
the clean build's but for power, 33.744 mW against 33.519 mW, since the
benches' stimulus changed (``trst_n`` before ``rst_n``).

The whole top run after the partition's passed with ``levels`` judged, and
wrote its figures to ``runs/signoff.csv``: setup +19.3 ps and hold +1.5 ps
over every mode and corner (seventh pass +11.1 and +2.2 ps), 277.38 mW
(275.46 mW), wire 453,130 um.

Own checks
----------

Each ran on the same databases, on one thread unless given:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make reset-xcheck-netlist``
     - pass (partition 7 of 7 outputs, top 5 of 5; both damaged runs fail)
   * - ``make scan-shift``
     - pass (36 chains, protocol check at both levels)
   * - ``make mbist-netlist``
     - pass (5,920 cycles, stuck bit flagged)
   * - ``make utilization-check``, ``make slvt-check``
     - pass (53.0%; SLVT 8.1%, 4.8%, 7.9%)
   * - ``make idle-power-check``
     - pass (2.6% partition, 3.9% array)
   * - ``make ir-check``
     - pass (1.444% VDD, 1.372% VSS at both levels together)
   * - ``make flat-timing`` (2 jobs of 2 threads)
     - pass in every mode: setup +7.1 ps (capture, SS), hold +1.5 ps (func, FF); both damaged runs fail
   * - port skew at SS and FF (``scripts/port_skew.tcl``, 2 threads each)
     - fail: 24 of 8,778 registers at SS, 34 of 8,776 at FF (``runs/port_skew_attempts.rst``)
   * - port skew with the clock of ``u_lane_5`` 100 ps late
     - fails as it must: 449 of 8,778 registers beyond, worst -141.8 ps

The port skew runs were made with the script directly, as the target makes
them; ``make port-skew`` as a whole was not run on this build.

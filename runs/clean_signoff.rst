make signoff from a clean checkout
==================================

``make signoff THREADS=12`` ran on a clean checkout of commit 57f7304 in a
work tree of its own, with an empty build folder. It built both levels from
synthesis to GDS and the partition's views. Every later commit up to this
record changes documents, records and the own checks' scripts only, and no
stage of the flow.

The build needed two sessions. The first stopped it in the top's floorplan
stage. The second ran ``make signoff`` again, and the stages that had
finished were taken as they were, since each keeps a hash of its inputs
(``build/BLOCK/stamps/``). To fit the second session, the make was stopped as
it started the partition's sign-off, and the sign-off runs and the own checks
were started by hand with the commands of the ``signoff`` target, side by
side. A first partition sign-off ran from the same checkout while the top
was routed. The pair of sign-off runs that this record rests on ran
afterwards on the finished build (see Sign-off).

Build
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Wall time
   * - ``push_lane``
     - synthesis to GDS and the three views
     - 79 minutes
   * - ``fgp_array``
     - synthesis (1 minute), then floorplan to GDS
     - 4 hours 13 minutes from the floorplan
   * - ``fgp_array`` by stage
     - floorplan 3, place 12, CTS 11, route 86, ECO 68, patch 64, trim 6,
       final and GDS 3 minutes
     -

Every output came out equal to that of the recorded passes
(``runs/push_lane_final.rst``, ``runs/fgp_array_final.rst``). Compared
byte for byte:

- both levels' final netlists and the partition's GDS, LEF and the three
  Liberty views are equal;
- the top's final DEF and GDS are equal (GDS sha256 ``aad71e0a...``);
- the SPEF files differ only in their date lines;
- the route stage's DEF of the top is equal to the fourth pass's, and the
  workload activity for the physical checks is equal.

The recorded passes built the partition on 8 threads and ran the top's
patch stage on 14. This run used 12 throughout and gave the same databases. Flow final: SS setup +10.3 ps, FF hold
+3.3 ps at the top, with the one trim swap (``place6070``, BUFx2 from LVT to
RVT); SS setup +88.3 ps and FF hold +0.3 ps in the partition.

Sign-off
--------

The two sign-off runs were made in order, with nothing stopped between them,
each with its own folder, from the clean work tree at 57f7304 on 12 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``signoff run -j 12 signoff/push_lane.toml --out build/signoff/push_lane``
     - 22 minutes
     - ``SIGNOFF PASS push_lane: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults`` (``runs/clean_push_lane_signoff.txt``)
   * - ``signoff run -j 12 signoff/fgp_array.toml --out build/signoff/fgp_array``
     - 90 minutes, with drc the last item at 89
     - ``SIGNOFF PASS fgp_array: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults`` (``runs/clean_fgp_array_signoff.txt``)

Both ``figures`` lines equal those of the recorded runs
(``runs/push_lane_signoff.txt``, ``runs/fgp_array_signoff.txt``), and both
record items pass (18 of 18 and 19 of 19). The top's run judges two items
that its recorded run did not: ``levels``, which finds the partition run
above on the same GDS, and ``record``. Partition: setup +88.3 ps, hold
+4.1 ps, ``power_mw`` 33.519. Top: setup +11.1 ps, hold +2.2 ps,
``power_mw`` 275.46, wire length 453,130 um.

A first pair of runs on this build, in an earlier session, passed the
partition (29 passed, on 3 threads) and failed the top on levels and record
alone: the make had been stopped just after it started its own partition
sign-off, which empties its folder first, so the top's run found no
partition run that had judged the GDS, and its power lacked the eight
partitions (7.30 mW against 275.46 mW). The pair above replaces those two
records.

Own checks
----------

The own checks of the ``signoff`` target ran on 2 threads each, in three
streams beside the top's sign-off. ``make reset-xcheck-netlist``, which came
after commit 57f7304, ran from the current checkout on this run's netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``reset-xcheck``
     - pass (15 s)
     - partition 7 of 7 and top 5 of 5 outputs known; the copy without the
       slot reset fails
   * - ``reset-xcheck-netlist``
     - pass
     - the same on the final netlists; the looped copy fails 6 of 7
   * - ``scan-shift``
     - pass (448 s)
     - all 36 chains; both damaged copies fail
   * - ``mbist-netlist``
     - pass (358 s)
     - 5,920 cycles, no fail flag; the planted stuck bit is flagged
   * - ``flat-timing``
     - pass (3,369 s)
     - ``build/flat/flat_timing.txt`` equal to the seventh pass's
       (``runs/flat_timing.txt``): worst setup +7.0 ps (capture, SS), worst
       hold +2.2 ps (FF)
   * - ``port-skew``
     - **fail** (1,554 s)
     - 8,362 of 13,329 pairs beyond 30 ps at SS, worst -228.1 ps, the same
       summary as the seventh pass (``runs/port_skew_SS.txt``); FF not run
   * - ``utilization-check``
     - pass (32 s)
     - partition 53.0% (target 54 +- 6%), top 84.7%
   * - ``slvt-check``
     - pass (48 s)
     - 8.1% of the partition's cells, 4.8% of the top's, 7.9% of the array
   * - ``idle-power-check``
     - pass (322 s)
     - array 3.9% of push (partition 2.6%); the top's own cells 27.7%,
       reported and not judged
   * - ``ir-check``
     - pass (1,331 s)
     - 1.444% on VDD and 1.372% on VSS at 1.25 times the load, both levels

Each check that ran with a damaged input first saw it fail, as in the
recorded passes. The one miss, port skew, is the row in ``signoff/pending``,
and its cause is in ``runs/port_skew_cause.rst``.

Port-register skew across the levels: cause
===========================================

The own check ``make port-skew`` fails on the seventh pass with 8,362 of
13,329 register pairs beyond 30 ps at SS (``runs/port_skew_SS.txt``). We
traced the misses with probe sessions on that pass's databases. None of them
changed the flow or a database. Probe sessions read the top's CTS database with
the placement estimate and its final database with its SPEF, in OpenROAD, at
SS and FF together. They also read the final partition with its SPEF.

Where the misses lie
--------------------

Every pair has one register in a partition and one at the top. Grouped by
partition and clock, each group's skews sit around a mean of its own, and the
two partitions of one column read alike:

.. list-table::
   :header-rows: 1

   * - Partitions (column)
     - clk pairs, mean of top to partition
     - tck pairs, mean
     - Over 30 ps now
   * - ``u_lane_0``, ``u_lane_4`` (0)
     - partition 12 to 46 ps late
     - +60 ps
     - 1,425 and 1,426
   * - ``u_lane_1``, ``u_lane_5`` (1)
     - 26 to 27 ps late
     - -15 ps
     - 170 and 110
   * - ``u_lane_2``, ``u_lane_6`` (2)
     - 65 to 76 ps late
     - -27 ps
     - 906 and 907
   * - ``u_lane_3``, ``u_lane_7`` (3)
     - 58 to 59 ps late
     - +51 ps
     - 1,706 and 1,705

A shift of one partition's clock moves all of its pairs together. Shifting
each partition's clock and test clock by the amount that leaves the fewest of
its pairs beyond 30 ps (computed from the pair table of the seventh pass)
leaves 230 of 13,329 pairs over the limit, 12 of them at the collectors' clock
gates. The best shifts are 22 to 68 ps earlier on clk, and from 80 ps earlier
to 6 ps later on tck. Of the 230, 190 belong to column 0, where the top's
registers that feed ``u_lane_0`` sit 44 ps after those that it feeds (834.0
against 790.4 ps on average, each arrival midway between early and late, as
the check takes it). So the misses come from
where each partition's clock arrives, and not from the spread inside either
level.

Causes
------

The top's tree is balanced in its CTS stage against each partition's clock
pin plus the mean of the partition's Liberty clock tree paths. Three things
move the partitions away from that target:

- **The Liberty mean is early for the port registers.** The partition's view
  gives 359 and 421 ps as its shortest and longest clock tree paths at SS, a
  mean of 390 ps. On the final partition with its SPEF, the late arrival at
  the 261 registers behind its core data ports averages 425 ps at SS. The top
  balances its own registers by their late arrival, so every partition comes
  out about 35 ps late.
- **The test clock is not balanced at all.** Only clk is among the top's
  balanced ports. On the CTS database the partitions' ``wrck`` pins of
  columns 0 and 3 are reached at 524.5 to 527.2 ps and those of columns 1 and
  2 at 433.1 to 433.4 ps, the same split of about 90 ps as in the ``tck``
  pairs.
- **The routed trunk differs from its estimate by column.** The top's own
  port registers keep their CTS estimate once routed (854 to 875 ps at CTS,
  854 to 872 ps in the final database, mean by partition), but the
  partitions' clock pins move:

.. list-table::
   :header-rows: 1

   * - Pin (late, SS)
     - CTS estimate
     - Global route estimate
     - Final SPEF
   * - ``u_lane_0/clk``
     - 483.8
     - 482.0
     - 466.3
   * - ``u_lane_1/clk``
     - 463.6
     - 459.5
     - 453.7
   * - ``u_lane_2/clk``
     - 478.4
     - 472.7
     - 498.5
   * - ``u_lane_3/clk``
     - 457.5
     - 456.6
     - 486.0
   * - ``u_lane_0/wrck``
     - 527.1
     - 523.6
     - 477.1
   * - ``u_lane_1/wrck``
     - 433.4
     - 462.4
     - 405.6

The global route estimate (a probe that ran the route stage's global route on
the CTS database, without its repairs, and timed its routes) is no closer to
the final figures than the CTS estimate. It puts the top's clock gates 24 to
63 ps after their CTS figure, where the final SPEF has them within 22 ps of
it. A balance
judged on the global routes would therefore not track the routed tree. The
trunk's 150 um spans were routed on M6 for three spans and on M4 for two,
and the tap to column 3 on M3.

Drift after the route stage
---------------------------

A balance judged at the route stage would not hold either. Probe sessions
read the seventh pass's route database with the SPEF that the ECO stage
extracted from it, the ECO database with the SPEF that the patch stage
extracted, and the final database with its SPEF (late arrival, SS, rising
edge, in ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - Route
     - ECO
     - Final
   * - ``u_lane_0/clk``
     - 463.3
     - 465.5
     - 466.3
   * - ``u_lane_1/clk``
     - 446.1
     - 451.0
     - 453.7
   * - ``u_lane_2/clk``
     - 477.5
     - 497.9
     - 498.5
   * - ``u_lane_3/clk``
     - 485.3
     - 484.4
     - 486.0
   * - ``u_lane_0/wrck``
     - 462.3
     - 469.8
     - 477.1
   * - ``u_gate_collector_west.u_icg/CLK``
     - 689.2
     - 728.2
     - 726.0
   * - ``clone_3_u_gate_mbist.u_icg/CLK``
     - 839.3
     - 857.8
     - 824.8

The ECO stage routes every signal wire again, clock nets included, and the
patch stage reroutes the nets that it touches. Together they moved the
partitions' pins by up to 21 ps and the clock gates by up to 39 ps. The
partitions of one column moved alike. So the correction has to come after
the last routing.

A swap of threshold voltage changes no wire. A probe on the final database
swapped clock buffers and read the arrivals again:

.. list-table::
   :header-rows: 1

   * - Cells swapped
     - Pin
     - Change
   * - the 12 balance buffers (BUFx4, LVT) in front of ``u_lane_0/clk``
     - ``u_lane_0/clk``
     - -47.0 ps to SLVT, +94.6 ps to RVT
   * - the three repeaters (BUFx12f, SLVT) between the clk port and the top's
       register tree
     - ``g_column_gate[0]`` clock gate
     - +20.5 ps to LVT, +59.3 ps to RVT; the partitions' pins do not move
   * - ``wire6947`` (BUFx16f, SLVT) in front of ``u_lane_0/wrck`` and
       ``u_lane_4/wrck``
     - ``u_lane_0/wrck``
     - +8.4 ps to LVT, +23.7 ps to RVT
   * - ``clkbuf_1_0_2_tck`` (BUFx12, LVT), shared by ``u_lane_0`` and ``u_lane_1``
     - both ``wrck`` pins
     - -8 ps to SLVT, +13 ps to RVT

A balance buffer moves by -3.9 ps to SLVT and +7.9 ps to RVT. On clk the
seventh pass has 4 to 12 balance buffers in front of six of the partitions'
pins, and the top's register tree can be delayed as a whole, so swaps alone
could bring every partition's mean to the top's. On tck they cannot. The
``wrck`` pins of columns 0 and 3 hang behind one more repeater, already SLVT,
than those of columns 1 and 2, and no buffer serves columns 0 and 3 alone
that could be made faster. Their split of about 75 ps has to be balanced by
the tree.

Balance by threshold voltage, trial on the final database
---------------------------------------------------------

A trial script read the seventh pass's final database with its SPEF at SS
and FF. For each partition and balanced clock it found the top's registers
on the paths into and out of the partition, and took the partition's
registers to sit at its pin's arrival plus the port-register mean of its
views (425.1 ps late at SS for clk). It then chose one shift for the top's
registers and one for each partition, within the reach of their own
buffers, that left the fewest top registers beyond 22 ps of the partition,
and swapped threshold voltages to reach those shifts. It changed 24 cells
and no wire: the three repeaters between the clk port and the top's
register tree to RVT (the top's registers 59.3 ps later), and 21 balance
buffers in front of six partitions' clk pins. On tck it found no buffer to
swap. The flow's timing of the swapped database read setup +2.3 ps at SS
(+10.3 ps before) and hold +3.3 ps at FF (unchanged).

The own check, run on the swapped netlist with the same SPEF files:

.. list-table::
   :header-rows: 1

   * - Pairs beyond 30 ps at SS
     - Seventh pass
     - After the swaps
   * - clk (3,807 pairs)
     - 2,916
     - 289, of which 12 at clock gates
   * - tck (9,522 pairs)
     - 5,439
     - 5,439
   * - All
     - 8,362
     - 5,736

The clk pairs' mean skew by partition moved from +23 to +72 ps to -7 to
+5 ps. The tck pairs are unchanged, as the section above expects. The swaps
were not written to a database, since the check still fails on tck.

What it takes
-------------

- The partition's views stage writes the late and early mean arrival at its
  port registers for each corner, and the top's branch balance takes that
  figure in place of the Liberty mean.
- The top's test clock gets the same branch balance as clk.
- After the last routing, the balance buffers of each branch move to a
  slower or faster threshold voltage until each partition's port registers
  and the top's registers that they meet have the same mean arrival on the
  extracted wires. This step changes no wire, so it can run with the hold
  trim.

A trial of the first two at the CTS stage (a copy of the flow, run on the
seventh pass's placed top) brought the partitions' ``wrck`` branches to 629
to 637 ps against 631 ps for the top's test registers, and the partitions'
clk branches to 880 to 905 ps, within one balance buffer (25.7 ps at SS)
of the top's branches (880 to 905 ps). The balance target rose from 858 to
892 ps. The threshold-voltage balance is the trial above. None of the
three is in the flow yet, so the records of this repository do not depend
on them. A build of the top from its CTS stage with the first two, on the
seventh pass's placed top and the unchanged partition, was started beside
this record. Its CTS stage gave the same branch figures as the trial, and
its route stage routed clean. The own check on its route database, as
routed and extracted there (before the ECO and patch stages and with no
swap), read 2,201 of 11,798 pairs beyond 30 ps at SS, worst -214.4 ps. The
tck pairs' mean by partition came to -14 to -23 ps (+60 to -27 ps on the
seventh pass), and the clk pairs' mean to +1 to +39 ps.

What was not traced
-------------------

The number of ``tck`` pairs grew from 918 to 975 a partition in the fifth
pass to 1,245 to 1,247 in six partitions of the seventh. The check finds pairs
by path search with 16 paths an endpoint, so a change in the top's wrapper
control nets can change the count without a change in skew. We did not
confirm this.

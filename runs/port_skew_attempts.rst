Port-register skew across the levels: rule and three attempts
=============================================================

The rule
--------

We now hold the cross-level skew to the bound that each level is signed off
with. For each partition instance and clock, the partition's port registers
and the top's registers at the other end of its port paths must lie within
5% of the period or 30 ps, whichever is larger, of their common mean (62.5 ps
for ``clk``, 2 ns for ``tck``). This is the rule of the specification's
clocking section. A clock gate's enable at the top is left out, because its
clock pin sits one branch ahead of the registers that it feeds and the
gating checks time the enable. The check still counts the pairs beyond
30 ps, the earlier rule, so that the change can be seen.

``make port-skew`` now fails when the clock of ``u_lane_5`` is shifted by
100 ps, and runs at SS and FF.

The seventh pass under both rules
---------------------------------

The recorded build, read again with the new script (probe runs at SS and FF
on the seventh pass's final netlists and SPEFs):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers beyond the rule
     - Worst offset from the mean
     - Pairs beyond 30 ps
   * - SS
     - 27 of 8,774
     - -106.7 ps (``busy_capture[5]``, ``u_lane_5``)
     - 8,350 of 13,317 (8,362 of 13,329 with the 12 clock-gate pairs)
   * - FF
     - 137 of 8,776
     - +84.6 ps (``free_capture[7]``, ``u_lane_7``)
     - 7,904 of 13,732

The partitions' own port registers all lie within the bound. Every register
beyond it is a top register of the lane spines and captures near a
partition (``free_capture``, ``busy_capture``, ``g_lane_spine[N]`` stages,
``u_reset_spine`` stages, ``g_result_count[N]``), 64 to 107 ps early near
columns 0, 1 and 2 and 93 to 100 ps late near column 3 at SS. At FF the
tile spine stages near ``u_lane_0`` and ``u_lane_4`` read up to 75 ps late
as well. This is the top tree's spread between regions, not the balance
between the levels.

Attempt 1: the tree stage
-------------------------

The top's CTS took each partition's arrival at its port registers from the
partition's views, instead of the Liberty mean, and balanced ``tck`` like
``clk``. It was judged on the route database, extracted there (no ECO or
patch round), before paying for the later stages. Read by the new rule from
that run's report, 130 top registers were beyond at SS, against 27 on the
seventh pass's final database, and ``tck`` passes by a wide margin under
either tree. The change does not reach the registers that miss, so it was
dropped and the ECO and patch stages were not run.

Attempt 2: threshold-voltage balance in the trim stage
------------------------------------------------------

After the last routing, the trim stage shifts each partition against the top
with the buffers that serve its clock pin alone, then moves top leaf buffers
one flavor at a time while the count beyond falls, keeping a swap only where
the worst setup at SS and hold at FF stay at their floors. A first version
held the partitions' registers to 28 ps of spread and read them all beyond;
the flow then moved three partitions the wrong way, and a leaf swap took hold
to 0.0 ps on a register-to-register path that the hold trim cannot mend. The
second version plans with the flat spread (10 ps), replans the partitions when
the top's shift is refused, and runs a hold pass before and after the
balance.

With the second version, also judging FF on early arrivals, the trim and
final stages ran again on the seventh pass's patch database (12 threads).
The balance refused the top's trunk shift of 28 ps (setup would fall to
6.8 ps), moved ``u_lane_4`` by 22 ps and swapped 27 top leaves, 30 clock
buffers in all. The flow's timing after the trim read SS setup +11.4 ps and
FF hold +3.3 ps, against +10.3 and +3.3 ps on the seventh pass. The own
check on its final netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Seventh pass
     - Attempt 2
     - Worst, attempt 2
     - Pairs beyond 30 ps, attempt 2
   * - SS
     - 27 of 8,774
     - 24 of 8,778
     - +104.1 ps (``free_capture[7]``, ``u_lane_7``)
     - 8,765 of 13,317
   * - FF
     - 137 of 8,776
     - 34 of 8,776
     - +86.0 ps (``free_capture[7]``)
     - 7,989 of 13,732

FF gained most, because the loader tree's leaves near ``u_lane_0`` and
``u_lane_4`` moved back. At SS the same registers stay beyond: a swap moves
a leaf by 4 to 8 ps, and they need 20 to 45 ps more. This build is the one
recorded in ``runs/fgp_array_balance.rst``.

Attempt 3: delay buffers and taps before the last routing
---------------------------------------------------------

The third attempt acted before the last routing, where new cells can still
be placed and wired. In the patch stage, a top register of a partition's
group more than 45 ps early got up to four BUFx2 RVT delay buffers of its
own on its clock pin, and one more than 45 ps late was tapped up the tree one
level at a time where its leaf was a buffer with other loads. The trim
stage's balance then judged SS on late and FF on early arrivals.

On the seventh pass's ECO database the stage placed 110 delay buffers and
moved 9 taps, and its estimate took the registers beyond 45 ps from 182 to
102. The resizer then added 153 hold buffers (93 in the recorded patch) and
the block routed clean, but the extracted timing after routing read:

::

   trim: before, SS setup -0.5 ps, FF hold -30.5 ps
   FLOW CHECK FAILED: hold at collector_rst_n[2]$_DFF_P_/SI is still -30.5 ps at FF
   FLOW CHECK FAILED: setup at SS is -0.5 ps after the trim

The patch stage judges its new clock nets without wires, so the delayed
registers' scan and data paths were repaired on estimates that routing did
not keep. The trim could not mend a register-to-register scan path, and the
run was stopped there, so its skew was not measured. The patch stage's taps
were left out of the flow.

What limits it
--------------

The misses are single top registers placed next to a partition, on leaves
whose latency differs by region by 100 ps or more from the spine registers
that dominate each group's mean. Threshold-voltage swaps move them by a few
ps, and buffers added after the tree is routed cost hold on their scan
neighbours. The cause is in the top's tree stage, which balances each clock
net's sinks to its own target but not the spine and capture registers of
one partition to one another. The next step is at CTS: the top registers of
each partition's group clustered on one branch with its partition pin, or
given one insertion target, then judged on the route database before the
ECO and patch stages.

PULI-FGP integration
====================

``fgp_array`` is a hard block of 845.856 x 220.590 um in ASAP7, with
eight ``push_lane`` partitions and 64 ``fakeram7_256x32`` macros inside. It
takes a core clock of 800 MHz, a ring clock and a TAP clock, and a 0.7 V
supply on its M9 straps. These notes give what a chip that places 16 arrays
must provide and what it can rely on.

Figures come from the build of the run record "Both levels built again with
the mended RTL", section "From the ECO round with the SPEF read for each
corner": the databases that its two sign-off runs judged (partition:
``SIGNOFF PASS push_lane: 29 passed`` with the release bars; top:
``SIGNOFF PASS fgp_array: 30 passed`` with the release bars) and the own
checks beside them.
Ports, formats and registers are in the PULI-FGP interface, and the
rules behind them in the PULI-FGP specification.

Outline and pins
----------------

The die is 845.856 x 220.590 um (186,587 um2) with a core margin of 1.08 um.
The partitions stand in two rows of four, the north row (``u_lane_0`` to
``u_lane_3``, west to east) in R0 and the south row (``u_lane_4`` to
``u_lane_7``) mirrored about x, on a column pitch of 206.064 um from
x = 31.104 um. A west block of 30 um holds the stream logic, ring node, TAP
and MBIST sequencer.

Every signal pin is on the west or the south edge. The north and east edges
have none.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 34 10 10 46

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``tile_in_*``
     - west
     - M4
     - y 102.492 to 127.644
   * - ``rst_n``
     - west
     - M4
     - y 127.836
   * - ``result_out_tvalid``, ``result_out_tready``, 77 bits of
       ``result_out_tdata``
     - west
     - M4
     - y 128.028 to 143.004
   * - 51 bits of ``result_out_tdata``
     - west
     - M6
     - y 104.464 to 114.064
   * - ``particle_in_*``
     - west
     - M6
     - y 114.256 to 142.480
   * - ``clk``
     - west
     - M6
     - y 142.672
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - south
     - M7
     - x 0.976 to 26.320
   * - ``trst_n``, ``tms``, ``test_mode``, ``tdo_en``, ``tdo``, ``tdi``,
       ``tck``, ``scan_en``
     - south
     - M7
     - x 24.400 to 26.512
   * - ``ring_clk``, ``ring_rst_n``, ``ring_out_*``, ``ring_node_id``,
       ``ring_in_*``
     - south
     - M7
     - x 24.208 to 30.928
   * - scan ports of column 0 (``u_lane_0``, ``u_lane_4``, bits 0 to 3 and
       16 to 19)
     - south
     - M7
     - x 89.104 to 120.784
   * - scan ports of column 1 (bits 4 to 7 and 20 to 23)
     - south
     - M7
     - x 295.120 to 326.800
   * - scan ports of column 2 (bits 8 to 11 and 24 to 27)
     - south
     - M7
     - x 501.136 to 532.816
   * - scan ports of column 3 (bits 12 to 15 and 28 to 31)
     - south
     - M7
     - x 707.344 to 738.832

Pins are at least 0.192 um apart. The array routes signals on M2 to M7
(sign-off ``routing``: no net above M7) and its supply grid on M1 to M9, so
M8 and M9 carry the array's grid over the whole die. The hand-off views
(``make handoff``) give the exact shapes.

Supply
------

The supply pins are the M9 straps, 1.6 um wide, running north to south over
the whole die height on an 8 um pitch for each net: 105 VDD and 106 VSS
shapes. The grid beneath has M8 straps of the same size and pitch, M7 straps
of 0.544 um at 10.8 um that join the partitions' M6 pins, and M5 and M6
straps at 5.4 um for the top's own cells.

The static IR drop of the two levels adds. The limit is 3% of 0.7 V at 1.25
times the larger of the push and the shift load, so at one times the load
the sum must stay under 2.4%. The specification gives 0.6% to the partition
and 1.8% to the top.

.. list-table:: Static IR drop on VDD
   :header-rows: 1

   * - Analysis
     - Partition
     - Top
     - Both
   * - own ``make ir-check``, 1.25 times the push load, from bumps
     - 0.694%
     - 0.750%
     - 1.444% (VSS 1.373%)
   * - same, at the unscaled load
     - 0.595% (share 0.6%)
     - 0.641% (share 1.8%)
     - 1.236%
   * - sign-off ``ir``, push load, ideal supply at each level's pins
     - 0.346% (limit 0.6%)
     - 1.626% (limit 1.8%)
     -

On VSS the own check reads 1.373% for both levels, and sign-off 0.280% in
the partition and 1.563% at the top. The own check feeds the top from bumps: square pads of 20 um on a 48 um
grid centred on the die, VDD and VSS alternating along rows and columns,
90 pads in 5 rows of 18, each feeding every M9 strap of its net under it.
It takes the pads as ideal sources. Sign-off instead takes every M9 pin
shape as ideal and sends each partition's current through the centre of
each of its pin shapes, which is why its top figure is the larger.

Whatever the chip adds above the pads (bumps, package and the chip's own
grid) is in neither figure. The specification's shares use the whole 3%
for the two levels, so the chip's part has no budget in the specification.
At the measured figures 1.556% of the 3% is unused at 1.25 times the load.
The chip's bump map should keep the pitch and pad size above, or the check
must be run again with the chip's map.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 66

   * - Port
     - Period
     - Relation
   * - ``clk``
     - 1.25 ns; 10 ns in shift
     - core clock of both levels
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``clk`` in function; in shift the tester drives
       ``clk`` and ``ring_clk`` from one 100 MHz source
   * - ``tck``
     - 40 ns
     - asynchronous to both; also each partition's ``wrck``

Every clock is timed with 30 ps of setup and 8 ps of hold uncertainty, and
with a BUFx4_ASAP7_75t_R driving its port. In shift, sign-off times ``clk``
and ``ring_clk`` as one clock with aligned port edges. Chain 35 passes from
``clk`` to ``ring_clk`` registers, so the chip must deliver the two with
aligned edges in shift. The records give no budget for skew between the two
ports beyond the uncertainties.

Port budgets count from the mean clock arrival at the top's port registers.
The chip's clock tree must therefore balance each array's clock port so that
the array's port registers, one insertion delay behind the port, line up
with the chip's registers at the other end of each port path.

.. list-table:: Insertion delay, port to the mean of the top's port registers (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Spread about the mean at SS
   * - ``clk``
     - 792.9
     - 610.1
     - 507.1
     - 47.0 (680 port registers)
   * - ``ring_clk``
     - 108.6
     - 80.8
     - 65.6
     - 8.2 (109 port registers)
   * - ``tck``
     - 528.9
     - 394.8
     - 320.4
     - 91.3 (26 port registers)

These are the figures ``clock_arrival_CLOCK_func_CORNER_ns`` of the top's
sign-off run, whose ``clock_latency_ns`` is 0.793 ns, and the
spreads are its ``clocks`` items ``port_skew/func/SS``. The bound on the
spread is 5% of the period or 30 ps, whichever is larger: 62.5 ps for
``clk``, 500 ps for ``ring_clk`` and 2 ns for ``tck``. The worst clock-pin
slew at TT is 45.0 ps against 60 ps.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer on its clock, which ``test_mode`` bypasses.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Bound inside the array
   * - ``rst_n``
     - 16 ``clk`` cycles, ``clk`` running
     - 1.25 ns from the port to every register
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, ``ring_clk`` running
     - 10 ns
   * - ``trst_n``
     - any, ``tck`` may be stopped
     - 40 ns

At power-up ``trst_n`` must be asserted, or the TAP put in
Test-Logic-Reset, before ``rst_n`` is released, as IEEE 1149.1 requires of
the TAP. The TAP reset sets every partition's wrapper to WS_BYPASS, and the
core's credit counters rely on it (PULI-FGP test, section Power-up). The TAP
reset acts asynchronously, so ``trst_n`` low puts the controller in
Test-Logic-Reset with ``tdo`` disabled without any ``tck`` edge.
Test-Logic-Reset also drops a pending MBIST start request. A chip that does
not use the TAP in function can hold ``trst_n`` low with ``tck`` stopped.

Otherwise the resets are independent. A reset of one domain leaves the
others running. The stream readies fall as soon as ``rst_n`` is asserted,
and with the ring registers set they rise 37 cycles after its release.
``ring_node_id`` is a strap, read as static while the ring runs.
``test_mode`` and ``scan_en`` must be low in function.

Port budgets
------------

Each input budget is the time that the chip may take after the clock edge,
taken at the mean arrival of the array's port registers, before the data is
valid at the port. Each output budget is the time that the chip needs after
the port before the next edge. Every minimum is 0. Inputs were timed with a
BUFx4_ASAP7_75t_R driving them, and outputs with the load given.

.. list-table:: Port budgets (constraints of the top, all modes unless given)
   :header-rows: 1
   :widths: 38 12 24 12 14

   * - Ports
     - Clock
     - Budget outside
     - Load
     - Period share
   * - ``particle_in_*``, ``result_out_tready``
     - ``clk``
     - 500 ps in
     -
     - 40%
   * - ``particle_in_tready``, ``result_out_tdata``, ``result_out_tvalid``
     - ``clk``
     - 500 ps out
     - 4 fF
     - 40%
   * - ``tile_in_*`` but ``tile_in_tready``
     - ``clk``
     - 650 ps in
     -
     - 52%
   * - ``tile_in_tready``
     - ``clk``
     - 650 ps out
     - 10 fF
     - 52%
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - ``clk``
     - 40% of the period in (500 ps, 4 ns in shift)
     -
     - 40%
   * - ``scan_out``
     - ``clk``
     - 40% of the period out
     - 10 fF
     - 40%
   * - ``ring_in_*``
     - ``ring_clk``
     - 4 ns in
     -
     - 40%
   * - ``ring_out_*``
     - ``ring_clk``
     - 4 ns out
     - 4 fF
     - 40%
   * - ``tms``, ``tdi``
     - ``tck``
     - 16 ns in
     -
     - 40%
   * - ``tdo``, ``tdo_en``
     - ``tck``
     - 16 ns out
     - 10 fF
     - 40%

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``rst_n``,
``ring_rst_n``, ``trst_n`` and ``ring_node_id`` have no budget. They are
bounded inside the array by the delays in the table of resets (10 ns for
``ring_node_id``), with no hold check.

Scan, wrapper and MBIST
-----------------------

Each array has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
of 1,239 to 1,335 flops, shifted at 10 ns. ``scan_out`` is low whenever
``scan_en`` is low. Chain lengths, orders, the shift and capture protocol
and the rule that ``test_mode`` and ``scan_en`` change only at shift-cycle
boundaries are in PULI-FGP test. Each level writes its chain files
(``scan_chains.csv``, ``scan_order.csv``) for the hand-off. For 16 arrays
that is 576 chains.

The eight partitions' IEEE 1500 wrappers are reached only through the
array's TAP (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``),
which has a 4-bit instruction register that captures 0001. Every array
returns the same IDCODE, ``0x0F6A0001``, so a chain of 16 TAPs reads 16
equal codes.

Memory BIST is started and read through the TAP, and needs the array enable
cleared and the array drained first, which is done on the register ring. The
ring's node address ``ring_node_id`` has 4 bits, so 16 arrays can share one
ring with distinct addresses. A run takes 5,920 ``clk`` cycles from the
start to the done flag on the final netlists (``make mbist-netlist``).

Power
-----

.. list-table:: Power of one array at TT
   :header-rows: 1
   :widths: 16 30 54

   * - Case
     - Figure
     - Source
   * - push
     - 277.25 mW: 8 x 33.74 mW partitions (23.16 mW of it each in the
       SRAMs) and 7.30 mW of the top's own cells
     - sign-off ``power`` on the bench run ``test=workload``
   * - push, own model
     - 200.8 mW of standard cells, 344.8 mW with the SRAMs
     - ``make idle-power-check``
   * - shift at 100 MHz
     - 43.2 mW of standard cells (8 x 4.92 mW and 3.87 mW at the top); the
       SRAMs are idle and not counted
     - shift case of ``make ir-check``
   * - idle
     - 7.96 mW of standard cells, 4.0% of push (limit 15%); the partition
       2.6%, the top's own cells 30.2%, reported and not judged
     - ``make idle-power-check``

Sixteen arrays draw 4.44 W in push on the sign-off figure. The two push
figures differ because sign-off takes its activity from the bench run
without cell delays, where the own checks annotate registers and ports from
the workload run and propagate the rest. The SRAM power is only what the
kit's Liberty states, so every figure with SRAMs is an estimate.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - port-register skew across the levels
     - open after three attempts. ``make port-skew`` finds 17 of 8,772
       registers at SS and 15 of 8,776 at FF beyond 62.5 ps of their
       partition group's common mean, worst +145.0 ps at SS
       (``free_capture[7]`` beside ``u_lane_7``). Each is a single
       top register of the lane spines and captures next to a partition.
       The partitions' own registers lie within the bound (PULI-FGP
       specification, section Clock arrival across the levels).
   * - ``wrck`` slew
     - the partitions' ``wrck`` pins read 63.1 to 124.1 ps at SS on the
       ``tck`` tree (124.1 ps at ``u_lane_3`` and ``u_lane_7``), which
       sign-off's clock-pin slew does not judge.
   * - handed-off capture SDC
     - the top's capture file at SS reads setup +0.76 ps on
       ``tile_in_tdata[20]``, where sign-off reads +10.18 ps on the same
       path; the cause was not traced. Func and MBIST files give sign-off's
       figures at every corner (run record "Handoff views").
   * - wrapper boundary paths
     - timed and repaired by the flow alone; sign-off holds every wrapper
       in WS_BYPASS.
   * - SRAM layout
     - the kit has no GDS for ``fakeram7_256x32``, so the array's GDS holds
       the SRAMs as their LEF outlines.
   * - DRC, LVS and antenna
     - the deck ran on 391 of the die's 1,955 windows; 271,720 markers in
       19 rules that stock blocks break too are not judged. ASAP7 has no LVS
       deck, so the metal and vias were traced to the cells' pins and no
       device was extracted. The kit has no antenna rules.
   * - chip supply
     - not analysed above the bump pads (section Supply).
   * - scan test
     - no ATPG pattern set; fault coverage not measured.

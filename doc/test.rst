PULI-FGP test
=============

``fgp_array`` is tested through four structures: 36 scan chains, an IEEE
1149.1 TAP at the top, an IEEE 1500 wrapper around each ``push_lane``
instance, and a memory BIST sequencer that runs March C- on all 64
``fakeram7_256x32`` macros. The TAP reaches the wrappers and the BIST. The
scan chains have their own ports.

Chain lengths and orders below come from the chain files that the placement
stage writes beside each level's database (``scan_chains.csv`` and
``scan_order.csv``), on the final databases of the current build: the run
record "Both levels built again with the mended RTL", section "From the ECO
round with the SPEF read for each corner". Other figures name the run or
check that made them.

Test modes
----------

Sign-off times the design in four modes, each with its own values on the
test pins. Every wrapper is in WS_BYPASS in all four, the state that
``wrstn`` sets.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` period
     - Use
   * - ``func``
     - 0
     - 0
     - 1.25 ns
     - function
   * - ``shift``
     - 1
     - 1
     - 10 ns, with ``ring_clk`` from the same source
     - loading and unloading the chains
   * - ``capture``
     - 1
     - 0
     - 1.25 ns
     - the capture cycles of a scan test
   * - ``mbist``
     - 0
     - 0
     - 1.25 ns
     - memory test, with ``bist_mode`` high at the partitions

With ``test_mode`` high every clock gate is open and the three reset
synchronizers are bypassed, so the tester drives ``rst_n``, ``ring_rst_n``
and ``trst_n`` straight from the pins between captures.

Power-up
--------

At power-up ``trst_n`` must be asserted, or the TAP put in
Test-Logic-Reset, before ``rst_n`` is released, as IEEE 1149.1 requires of
the TAP. The TAP reset drives ``wrstn`` low at once, which sets every
partition's wrapper instruction to WS_BYPASS. Until then a partition can hold
WS_EXTEST or WS_INTEST and drive its outputs from an unknown update stage.
The spine stages that carry ``lane_in_credit`` to the distributor have no
reset, so the distributor's credit counters then leave reset with unknown
credit pulses in flight.

The RTL run of the MBIST top bench shows the failure. With ``trst_n`` low
from time zero and no falling edge, Icarus keeps the TAP's reset
synchronizer unknown until the first ``tck`` edge, which came after the core
reset, and 12 ``lane_credits`` assertions fail. With a falling edge on
``trst_n`` none fails (run record "MBIST top bench on the RTL: the
lane_credits assertion").

.. list-table:: Resets for test
   :header-rows: 1

   * - Reset
     - Minimum length
     - Acts on
   * - ``trst_n``
     - any, ``tck`` may be stopped
     - ``wrstn``, the TAP state, instruction register, ``tdo_en`` and MBIST
       start request at once, the wrapper control and the TAP side of the
       MBIST handshake at the two ``tck`` edges that release the synchronizer
   * - ``rst_n``
     - 16 ``clk`` cycles, ``clk`` running
     - the core of both levels, including the MBIST sequencer
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, ``ring_clk`` running
     - the ring node

The synchronized ``trst_n`` clears the TAP controller, its instruction,
``tdo``, ``tdo_en`` and the MBIST start request asynchronously, so ``trst_n``
low puts the controller in Test-Logic-Reset with ``tdo`` disabled without any
``tck`` edge. Test-Logic-Reset, by ``trst_n`` or by TMS, drops a
pending MBIST start request.

Scan
----

Structure
~~~~~~~~~

Every flop of the core is an SDFH scan flop with only a QN output, so a
chain inverts at each flop, and a chain with an odd number of flops returns
its input inverted. A DLLx1 lockup latch stands wherever a chain passes from
one clock branch to another. It is clocked by the flop before it and passes
the bit at the falling edge. Each partition chain also ends in a lockup latch
at its ``scan_out`` pin. The top's chains end on their ``scan_out`` ports
without one. Lockup latches add no shift cycle: the scan shift simulation
reads each chain's delay as its number of flops.

Each chain end drives its ``scan_out`` through an AND2 with ``scan_en``, so
``scan_out`` is low whenever ``scan_en`` is low. The tester strobes
``scan_out`` only while ``scan_en`` is high.

These flops stay outside the chains and are tested through the TAP:

- in each partition, the 495 flops of the IEEE 1500 wrapper on ``wrck``;
- at the top, the 114 flops on ``tck`` (TAP and wrapper control) and the six
  flops of the three reset synchronizers, which have an asynchronous clear
  and no scan twin.

The array has 45,002 scan flops (4,958 in each partition, 5,338 at the top)
and 89 lockup latches (10 in each partition, 9 at the top).

Chains
~~~~~~

Chains 0 to 31 pass through the partitions: ``scan_in[4k + i]`` and
``scan_out[4k + i]`` of the top are chain *i* of ``u_lane_k``. Chains 32 to
35 are the top's own. The clock branches are named by the net on the flops'
clock pins, in chain order from ``scan_in``, with the number of flops on
each. A lockup latch follows every branch except the last one of a top
chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - Chain
     - Flops
     - Lockups
     - Output
     - Clock branches from ``scan_in``
   * - 4k (``u_lane_k`` chain 0)
     - 1,240
     - 1
     - true
     - ``clk_weight`` 1,240
   * - 4k + 1 (chain 1)
     - 1,240
     - 5
     - true
     - ``clk_weight`` 130, ``clk_root`` 211, ``clk`` 201, ``clk_output`` 333,
       ``clk_push`` 365
   * - 4k + 2 (chain 2)
     - 1,239
     - 2
     - inverted
     - ``clk_push`` 1,119, ``clk_mac`` 120
   * - 4k + 3 (chain 3)
     - 1,239
     - 2
     - inverted
     - ``clk_mac`` 991, ``clk_cache`` 248
   * - 32
     - 1,335
     - 2
     - inverted
     - ``u_gate_collector_west`` 522, ``clk`` 650, ``distributor_clk`` 163
   * - 33
     - 1,335
     - 1
     - inverted
     - ``distributor_clk`` 545, ``loader_clk`` 790
   * - 34
     - 1,334
     - 3
     - true
     - ``loader_clk`` 291, collector column 0 556, ``mbist_clk`` 170,
       collector column 1 317
   * - 35
     - 1,334
     - 3
     - true
     - collector column 1 240, collector column 2 557, collector column 3
       349, ``ring_clk`` 188

The collector columns are the gated branches ``g_column_gate[j]``. Chain 35
ends on the ring node's registers, so it passes from ``clk`` to ``ring_clk``
once and never back. The chain files list every cell with its clock net, so
a tester program can be written from them. The scan ports of column *j*
(partitions *j* and *j* + 4) lie on the south edge under that column, and
those of chains 32 to 35 at the south-west corner.

Shift and capture
~~~~~~~~~~~~~~~~~

A test loads and unloads the chains in ``shift`` and captures in
``capture``:

.. list-table:: Scan protocol
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - shift, 1,335 cycles for the longest chain
     - 1
     - 1
     - 10 ns, ``ring_clk`` from the same source
   * - capture
     - 1
     - 0
     - pulses no closer than 1.25 ns
   * - unload with the next load
     - 1
     - 1
     - 10 ns

``test_mode`` is static through a scan test, as the interface notes give
it. ``test_mode`` and ``scan_en`` change only at shift-cycle boundaries, eight
core cycles (10 ns) apart. The implementation flow times ``func`` with both
pins free and with multicycles of 8 from them and to ``scan_out``, and rests
on this rule (PULI-FGP specification, section Timing exceptions). The scan
shift simulation asserts it.

``scan_in`` has 40% of the period outside the array and ``scan_out`` keeps
40% of it outside, 4 ns each at the 10 ns shift period. Because each
partition chain ends in a lockup latch, which passes its bit half a period
late, the partition's own ``scan_out`` also keeps 40% outside, where its other
ports keep half.

Checks
~~~~~~

``make scan-shift`` simulates the final netlists of both levels in
Verilator. It traces every chain in the netlist against the order file,
shifts a random pattern of twice the longest chain plus 64 cycles through all
36 chains, and requires each chain's delay to equal its flops, its inversion
to follow their parity, and ``scan_out`` to be low in every sample with
``scan_en`` low. Two damaged partition netlists must fail first, one with a
flop cut out of chain 1 and one with the first lockup latch of chain 0
bypassed.

.. list-table:: Scan results
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``make scan-shift``
     - all 36 chains pass; both damaged copies fail
     - current build
   * - sign-off ``shift``, worst of all corners
     - setup +342.7 ps at SS, hold +4.7 ps at FF; ``scan_out[35]``
       output hold +25.9 ps at FF
     - the current build's top sign-off run
   * - sign-off ``capture``, worst of all corners
     - setup +10.2 ps at SS, hold +4.7 ps at FF
     - same

No ATPG pattern set has been generated, so fault coverage is not measured.
The equivalence checks of sign-off compare the netlists with ``scan_en`` and
``test_mode`` at 0 and leave the ``scan_out`` ports out.

TAP
---

The TAP is an IEEE 1149.1 controller on ``tck`` (40 ns) with a 4-bit
instruction register. The instruction register captures 0001, and IDCODE is
selected after Test-Logic-Reset. Instructions and data shift bit 0 first.
``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is high in
Shift-IR and Shift-DR alone.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 8 20 12 60

   * - Code
     - Instruction
     - Length
     - Data register and action
   * - 0001
     - IDCODE
     - 32
     - captures ``0x0F6A0001``
   * - 0100
     - WRAPPER_INSTRUCTION
     - 24
     - the eight 3-bit WIRs in series, ``select_wir`` high; Capture-DR
       loads each WIR's present instruction and Update-DR sets the new one
   * - 0101
     - WRAPPER_DATA
     - 8 to 1,952
     - each partition's WBY (1 bit) or WBR (244 cells), as its WIR selects;
       8 bits with every wrapper in WS_BYPASS
   * - 1000
     - MBIST_CONTROL
     - 1
     - captures the running flag; a 1 at Update-DR starts a run, a 0 does
       nothing
   * - 1001
     - MBIST_STATUS
     - 67
     - captures [0] running, [1] done, [2] refused and, while done is set,
       [66:3] the 64 fail flags (zeros otherwise)
   * - 1111 and every other code
     - BYPASS
     - 1
     - captures 0

The sign-off bench run ``test=tap`` reads IDCODE after ``trst_n`` and after
Test-Logic-Reset by TMS, BYPASS on three codes, the 8-bit WRAPPER_DATA of
the bypass registers, the wrapper instructions, and MBIST through the TAP.

IEEE 1500 wrapper
-----------------

Each partition has a 3-bit WIR, a 1-bit WBY and a 244-cell WBR on ``wrck``,
which is ``tck``. WBY captures 0. The WBR has 175 input cells and 69 output
cells, one on every functional port, with a shift stage and an update stage.
The cell map is in the PULI-FGP interface, section TAP instructions.

.. list-table:: Wrapper instructions
   :header-rows: 1

   * - WIR
     - Instruction
     - Selected register
     - Effect
   * - 000
     - WS_BYPASS
     - WBY
     - none; also every unused code and ``wrstn`` low
   * - 001
     - WS_EXTEST
     - WBR
     - the partition's outputs come from the WBR's update stage
   * - 010
     - WS_INTEST
     - WBR
     - the core's inputs come from the WBR's update stage
   * - 011
     - WS_SAMPLE
     - WBR
     - captures the input pins and the core's outputs, changes nothing

The wrapper serial port is driven by the top's wrapper control from the TAP
state, registered so that each control is high exactly in its TAP state.

.. list-table:: Wrapper serial port
   :header-rows: 1

   * - Partition pin
     - Driven by
   * - ``wrck``
     - ``tck``
   * - ``wrstn``
     - low while the synchronized ``trst_n`` is low (at once) and in
       Test-Logic-Reset
   * - ``select_wir``
     - high under WRAPPER_INSTRUCTION
   * - ``capture_wr``, ``shift_wr``, ``update_wr``
     - high in Capture-DR, Shift-DR and Update-DR under either wrapper
       instruction
   * - ``wsi``
     - ``tdi`` at ``u_lane_0``, the previous partition's ``wso`` after it
   * - ``wso``
     - ``tdo`` from ``u_lane_7`` under either wrapper instruction

The eight wrappers are in series from ``tdi`` through ``u_lane_0`` to
``u_lane_7`` and ``tdo``, so ``u_lane_7``'s bits come out first and
``u_lane_0``'s instruction is shifted in last. ``wso`` is selected
combinationally by ``select_wir``, which is why the wrapper ports have 40%
of the ``wrck`` period on each side.

``test=tap`` scans the eight boundary registers in WS_SAMPLE through
Pause-DR, drives one result out of ``u_lane_6`` under WS_EXTEST with ``clk``
stopped, and sees WS_BYPASS restored by Test-Logic-Reset. Sign-off holds
every wrapper in WS_BYPASS, so the boundary register's paths are timed and
repaired by the implementation flow alone and are not signed off.

Memory BIST
-----------

Sequence
~~~~~~~~

The sequencer at the top runs March C- on all 64 macros at once, on ``clk``
at 1.25 ns, first with a solid background and then with a checkerboard. Its
commands reach column *j* over *j* + 1 spine stages, and each partition
registers them again at its pins.

.. list-table:: March C- as built, one background
   :header-rows: 1

   * - Element
     - Address order
     - Operations
     - Cycles
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - down
     - r0
     - 256

"0" is the background word and "1" its inverse. For the solid background
the word is all zeros, and for the checkerboard it is ``32'h55555555`` at
even addresses and ``32'hAAAAAAAA`` at odd ones. Each read is compared in
the next cycle with the expected word in all eight macros of a partition,
and a mismatch sets that macro's fail flag. The flags clear when
``bist_mode`` rises.

After the march the 64 flags return to the sequencer through a one-bit
chain, ``u_lane_0`` to ``u_lane_3`` and then ``u_lane_7`` to ``u_lane_4``,
with one top register a hop. Within a partition macro 7 leaves first and
macro 0 last. The sequencer takes one bit every 8 cycles, so every partition
settles between shifts.

.. list-table:: Run length
   :header-rows: 1

   * - Phase
     - Cycles
   * - lead-in
     - 2
   * - march, two backgrounds of 2,560
     - 5,120
   * - settling
     - 8
   * - flag transfer, 64 bits 8 cycles apart
     - 512
   * - finish
     - 8
   * - sequencer in all
     - 5,650

Running it
~~~~~~~~~~

A start is taken only when the array enable is cleared and the array is
drained. In any other state, and during a run, it is refused and flagged.

.. list-table:: MBIST through the TAP
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Action
     - Expected
   * - 1
     - ring write ``CONTROL`` = 0, then read ``STATUS`` until drained
     - ``STATUS`` bits [0] 1, [1] 0, [2] 0, [16] 0
   * - 2
     - Shift-IR 1000 (MBIST_CONTROL), Shift-DR one bit of 1 and Update-DR
     - the run starts; ``STATUS`` bit 2 reads 1 on the ring
   * - 3
     - Shift-IR 1001 (MBIST_STATUS), then Capture-DR and Shift-DR of 2 bits
       (running, done) until done is 1
     - done within 50,000 cycles
   * - 4
     - Shift-DR of all 67 bits
     - running 0, done 1, refused 0, fail flags all 0
   * - 5
     - ring write ``CONTROL`` = 1
     - every tile buffer is free, and intake opens

A refused start sets MBIST_STATUS bit 2 and ``ERRORS`` bit 7 and leaves
``STATUS`` bit 2 at 0. The refused flag stays set until the next accepted start
or ``rst_n``. A ``trst_n`` during a run leaves the run going, and the status
can be read once the TAP is out of reset.

.. list-table:: MBIST results
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``make mbist-netlist``, top (Verilator)
     - done seen 5,920 ``clk`` cycles after the start's Update-DR, fail
       flags 0
     - current build
   * - same bench in Icarus, four-state
     - 5,920 cycles, fail flags 0, every ring response known
     - seventh pass, run record "MBIST top bench on the RTL: the
       lane_credits assertion"
   * - planted stuck bit in ``u_lane_6`` macro 5
     - fail flags ``0020000000000000``, ``u_lane_6`` macro 5 alone
     - ``make mbist-netlist``, the run that must fail
   * - sign-off bench ``test=tap`` (``bench_mbist_cycles``)
     - 9,703 cycles, fail flags 0
     - the current build's top sign-off run, RTL

The 5,920 cycles include the start's and the done flag's crossings between
``tck`` and ``clk`` and the poll interval of the 2-bit status scans. The
sign-off bench polls with the whole 67-bit status, which puts at least 67
``tck`` cycles (2,144 ``clk`` cycles) between polls and gives its larger
figure.

Failing macro
~~~~~~~~~~~~~

Bit 3 + 8 *i* + *m* of MBIST_STATUS is the flag of macro *m* of
``u_lane_i``. Macro *m* belongs to bank *m* / 2, the A macro for even *m*
and the B macro for odd *m*:

.. list-table:: Macro numbers
   :header-rows: 1

   * - *m*
     - Instance in ``u_lane_i``
   * - 0, 1
     - ``u_cache.u_bank_0_a.u_ram``, ``u_cache.u_bank_0_b.u_ram``
   * - 2, 3
     - ``u_cache.u_bank_1_a.u_ram``, ``u_cache.u_bank_1_b.u_ram``
   * - 4, 5
     - ``u_cache.u_bank_2_a.u_ram``, ``u_cache.u_bank_2_b.u_ram``
   * - 6, 7
     - ``u_cache.u_bank_3_a.u_ram``, ``u_cache.u_bank_3_b.u_ram``

In the run with the stuck bit, flag 53 (status bit 56) names ``u_lane_6``
macro 5, ``u_cache.u_bank_2_b.u_ram``. A partition with a failing macro is
taken out of use by clearing its bit in the ring register ``MASK``.

PULI-FGP specification
======================

PULI-FGP is the field-gather and Boris-push array of the plasma-simulation
accelerator. It takes particles sorted by tile, gathers the six staggered E and
B field components at each particle with cubic B-spline weights from a
double-buffered tile cache, and returns each particle's momentum after one
relativistic Boris push. The array is eight placements of one hardened
partition, ``push_lane``, around a spine of shared logic in the top level
``fgp_array``. It is built in ASAP7 with a core clock of 800 MHz.

This document is the specification that the RTL, the reference model and the
testbench are written from. The ports and registers are tabulated in the
interface notes (PULI-FGP interface). Every number and rule that verification
needs is given here once.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level and module
     - ``fgp_array``
   * - Partition and module
     - ``push_lane``, instances ``u_lane_0`` to ``u_lane_7``
   * - Sizing parameter
     - ``MAC_LANES`` of ``push_lane``, 2 to 4, default 4, never overridden by
       the top
   * - Core clock
     - ``clk``, 1.25 ns in ``func``, ``capture`` and ``mbist``, 10 ns in
       ``shift``
   * - Ring clock (top only)
     - ``ring_clk``, 10 ns, asynchronous to ``clk``
   * - TAP clock
     - ``tck`` at the top (40 ns), ``wrck`` at the partition
   * - Modes
     - ``func``, ``shift``, ``capture``, ``mbist``

The north row holds ``u_lane_0`` to ``u_lane_3`` from west to east, and the
south row ``u_lane_4`` to ``u_lane_7``. Column *j* holds ``u_lane_j`` and
``u_lane_(j+4)``.

Data flow
---------

Particles arrive sorted by tile. The tile loader writes each tile's 990 field
values into the idle buffer of every enabled partition at once. The particle
distributor sends the particles of the matching packet round-robin to the
partitions. Each partition computes the particle's B-spline weights, gathers
the 6 x 64 stencil points of its tile in four multiply-accumulate lanes,
reduces and converts each component to FP32, and runs the Boris push on one
FP32 fused multiply-add pipeline. The result collector merges the results of
the eight partitions onto the result stream. The order of results is free, and
the tag identifies each particle.

Stream formats
--------------

Tile stream
~~~~~~~~~~~

A tile is one header beat followed by 248 data beats, 249 beats in all. The
header beat has ``tile_in_tuser`` set and carries the 16-bit tile number and
the six signed 8-bit exponents, one for each component.

.. list-table:: Tile header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tile number
   * - 23:16, 31:24, 39:32
     - exponents of Ex, Ey, Ez (two's complement)
   * - 47:40, 55:48, 63:56
     - exponents of Bx, By, Bz
   * - 127:64
     - ignored

Data beat *j* (0 to 247) carries values *n* = 4 *j* + *i* in bits
32 *i* + 31 to 32 *i* for *i* = 0 to 3. Values 990 and 991 on beat 247 are
padding. They are converted with the Bz exponent, written and counted like the
others. TLAST is set on beat 247 alone.

Values are ordered by the linear index
``n = base(c) + (ix * Ny + iy) * Nz + iz`` over the storage grid of component
*c*, where ``ix``, ``iy`` and ``iz`` count storage nodes from 0.

.. list-table:: Storage grid
   :header-rows: 1

   * - Component
     - Half-node axes
     - Nx, Ny, Nz
     - base
   * - Ex
     - x
     - 6, 5, 5
     - 0
   * - Ey
     - y
     - 5, 6, 5
     - 150
   * - Ez
     - z
     - 5, 5, 6
     - 300
   * - Bx
     - y, z
     - 5, 6, 6
     - 450
   * - By
     - x, z
     - 6, 5, 6
     - 630
   * - Bz
     - x, y
     - 6, 6, 5
     - 810

A tile is 2 x 2 x 2 cells. Along an axis where the component sits on integer
nodes, the stencil of a particle in cell 0 or 1 needs nodes -1 to 3, stored at
indices 0 to 4. Along a half-node axis it needs half nodes -2 to 3 (the half
node *h* lies at *h* + 0.5), stored at indices 0 to 5.

Particle stream
~~~~~~~~~~~~~~~

A particle is two beats. ``particle_in_tuser[15:0]`` carries the packet's tile
number on every beat, and ``particle_in_tuser[16]`` marks the first beat of a
packet. TLAST on the second beat of a particle ends the packet, which holds the
particles of one tile.

.. list-table:: Particle beats
   :header-rows: 1

   * - Beat
     - 127:96
     - 95:64
     - 63:32
     - 31:0
   * - 0
     - tag
     - z
     - y
     - x
   * - 1
     - k (FP32)
     - uz (FP32)
     - uy (FP32)
     - ux (FP32)

Positions are unsigned Q1.31 in cell units inside the tile. Bit 31 is the
cell index along the axis and bits 30 to 0 the fraction. The momentum *u* is
the normalized momentum (gamma times v over c), and k = q dt / 2m in the
field's units.

Result stream
~~~~~~~~~~~~~

One beat a particle: ``{tag, uz', uy', ux'}`` with the tag in bits 127 to 96
and ux' in bits 31 to 0.

Arithmetic
----------

Everything below is exact. The reference model computes the same bits.

Field storage
~~~~~~~~~~~~~

The loader converts each FP32 value *f* of component *c* with the tile's
exponent *e* to ``v = round_even(f * 2^(23 - e))``, saturated to the range
-2^23 to 2^23 - 1. Zeros and subnormal inputs give 0 without an error. NaN
gives 0, and infinities give the limit of their sign. NaN, infinity and a
finite value that saturates each set the conversion error. A word holds *v*
sign-extended to 32 bits, and the datapath reads bits 23 to 0.

Fraction and stencil
~~~~~~~~~~~~~~~~~~~~

For each axis the cell is ``c = pos[31]`` and the fraction is truncated to 16
bits, ``T = pos[30:15]``. Truncation is required because rounding a fraction
just below 1 would carry into the cell bit and move the stencil.

On an integer-node axis the stencil starts at storage index ``s = c`` with the
fraction ``F = T``. On a half-node axis it starts at ``s = c + T[15]`` with
``F = T ^ 16'h8000``. The point with stencil offsets (ix, iy, iz), each 0 to
3, has the linear index
``n = base + ((sx + ix) * Ny + (sy + iy)) * Nz + (sz + iz)``. Its bank is
``n mod 4`` and its word ``n div 4``. A stencil column is the four points of one
(ix, iy), which are four consecutive values of *n* and so lie in four
different banks for every component.

B-spline weights
~~~~~~~~~~~~~~~~

The four weights of one axis are unsigned Q0.16 integers computed from the
16-bit fraction *F* with ``U = 65536 - F``:

.. code-block:: text

   t2 = (F * F) >> 16        t3 = (t2 * F) >> 16
   u2 = (U * U) >> 16        u3 = (u2 * U) >> 16
   w3 = (t3 * 10923) >> 16
   w0 = (u3 * 10923) >> 16
   w1 = (t3 >> 1) - t2 + 43691
   w2 = 65536 - w0 - w1 - w3

Weight *wk* belongs to stencil offset *k*. The weights of an axis sum to 65536
exactly, and each lies between 0 and 43691. The weight of a point is
``w = (((wx[ix] * wy[iy]) >> 16) * wz[iz]) >> 16``.

Gather, reduce and convert
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each product ``v * w`` is exact in 40 bits signed. Each MAC lane accumulates
its products of one component in 40 bits, and cannot overflow because the
weights of one lane add to at most 1. The reduce stage adds the lane sums in 42
bits to *S*.

The field value at the particle is ``S * 2^(e - 39)``. It is converted to FP32
with round to nearest even. *S* = 0 gives +0. A rounded exponent above 127
saturates to the largest finite value of the sign of *S* (``0x7F7FFFFF`` or
``0xFF7FFFFF``), and one below -126 gives a zero of that sign.

Fused multiply-add
~~~~~~~~~~~~~~~~~~

The push unit uses one operation, ``FMA(a, b, c) = round(±a*b ± c)``, with the
two signs set by the microprogram.

- Subnormal inputs are taken as zeros of the same sign.
- A NaN input, an infinite product with a zero factor, and an infinite product
  plus an opposite infinite addend give the canonical NaN ``0x7FC00000``.
- An infinite product gives that infinity. Otherwise an infinite addend gives
  itself.
- An exact zero result is -0 only when the product and the addend are both
  zeros and both negative. Otherwise it is +0.
- Other results are rounded once to a 24-bit significand, to nearest even,
  with an unbounded exponent. A rounded exponent above 127 gives an infinity,
  and one below -126 gives a zero, each with the sign of the exact result.

Reciprocal square root seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SEED(x)`` starts each reciprocal square root. With the biased exponent *E*
and mantissa *m* of *x*, let ``e = E - 127``, ``h = floor(e / 2)``,
``odd = e mod 2`` and ``j = m[22:18]``. The table entry for ``{odd, j}`` is
``R = round(256 / sqrt(a))`` with ``a = (1 + (2j + 1)/64) * (odd ? 2 : 1)``, a
value from 128 to 255. Then
``SEED(x) = {1'b0, (126 - h) mod 256, R[6:0], 16'b0}``. The sign of *x* is
ignored. The seed is within 0.98% of the true value. After the two Newton
steps below, the reciprocal square root is within 2 units in the last place for
every normal argument (1.985 at worst, and above 1 for 5.2% of arguments, from
a scan of all significands at both exponent parities).

Push microprogram
~~~~~~~~~~~~~~~~~

The push is 50 FMA operations. ``neg`` negates the product, so ``neg
FMA(a, b, c) = c - a*b``.

.. code-block:: text

   mx = FMA(k, Ex, ux)      my = FMA(k, Ey, uy)      mz = FMA(k, Ez, uz)
   vx = FMA(k, Ex, mx)      vy = FMA(k, Ey, my)      vz = FMA(k, Ez, mz)
   g1 = FMA(mx, mx, 1.0)    g2 = FMA(my, my, g1)     g3 = FMA(mz, mz, g2)
   r  = RSQRT(g3)
   kr = FMA(k, r, +0)       kr2 = FMA(kr, 2.0, +0)
   tx = FMA(kr, Bx, +0)     ty = FMA(kr, By, +0)     tz = FMA(kr, Bz, +0)
   dx = FMA(kr2, Bx, +0)    dy = FMA(kr2, By, +0)    dz = FMA(kr2, Bz, +0)
   q1 = FMA(tx, tx, 1.0)    q2 = FMA(ty, ty, q1)     q3 = FMA(tz, tz, q2)
   p  = RSQRT(q3)
   c  = FMA(p, p, +0)
   sx = FMA(c, dx, +0)      sy = FMA(c, dy, +0)      sz = FMA(c, dz, +0)
   ax = FMA(my, tz, mx)     wx = neg FMA(mz, ty, ax)
   ay = FMA(mz, tx, my)     wy = neg FMA(mx, tz, ay)
   az = FMA(mx, ty, mz)     wz = neg FMA(my, tx, az)
   bx = FMA(wy, sz, vx)     ox = neg FMA(wz, sy, bx)
   by = FMA(wz, sx, vy)     oy = neg FMA(wx, sz, by)
   bz = FMA(wx, sy, vz)     oz = neg FMA(wy, sx, bz)

``RSQRT(x)`` is seven operations, the seed being applied on the operand path:

.. code-block:: text

   h  = FMA(x, 0.5, +0)
   e0 = FMA(SEED(x), SEED(x), +0)
   f0 = neg FMA(h, e0, 1.5)
   y1 = FMA(SEED(x), f0, +0)
   e1 = FMA(y1, y1, +0)
   f1 = neg FMA(h, e1, 1.5)
   y2 = FMA(y1, f1, +0)

The result is ``(ox, oy, oz)``. The steps are the half kick (m), 1/gamma (r),
t and s = 2t/(1 + t.t), the rotation (w), and the second half kick folded into
``v = m + kE``.

Accuracy
~~~~~~~~

The reference model compares every push with an ideal double-precision Boris
push on the same gathered fields. The largest relative error of \|u'\| is
1.5e-7 on the workload case and 3.9e-7 over 100,000 random pushes (\|u\| from
1e-3 to 10, \|t\| from 1e-4 to 1), and the largest component error is 7.4e-7
of \|u'\|.

The gather carries a small bias of its own. Truncating the point weights makes
a uniform field read between 0.99916 and 0.99983 of its value, up to 55/65536
low, over every Fz for 131,081 pairs of weight fractions (Fx, Fy), 131,072 of
them drawn at random (run record "Document figures", section Gather bias).
Because \|S\| never exceeds 2^39, the saturation of the conversion cannot act,
and it stays only as a guard.

Tile switch protocol
--------------------

Buffers and markers
~~~~~~~~~~~~~~~~~~~

Each partition has two tile buffers. It keeps a write pointer (the idle buffer
that the next tile goes to) and a read pointer (the buffer that the current
packet uses). A buffer is free, loaded or active.

The loader starts a tile only when every enabled partition reports its idle
buffer free (``tile_buffer_free``). It writes the tile's data beats to the idle
buffer of every enabled partition over one tile bus, and ends a good tile with
a header write that carries the six exponents. That header write marks the
buffer loaded and moves the write pointer. The loader keeps the numbers of the
loaded tiles in order.

The distributor sends each particle of a packet to the next enabled partition,
in round-robin order, that holds a credit. After the packet's TLAST it sends an
end-of-tile marker to every enabled partition, behind that partition's
particles. A partition that takes a marker moves its read pointer, so that
later particles use the next buffer. Every particle carries its buffer select
through gather, reduce and convert, and a buffer is reported free only after
the last convert that reads its exponents has retired.

Pairing by tile number
~~~~~~~~~~~~~~~~~~~~~~

Packets and tiles are paired by tile number. Tile numbers form one sequence
modulo 65536 that continues across time steps, and two numbers are compared by
their signed 16-bit difference. At the first beat of a packet the distributor
compares the packet's number *P* with the oldest loaded tile *L*:

- *P* equal to *L*: the packet is processed, and its markers retire *L*.
- *P* older than *L*: the packet is dropped through its TLAST and counted.
- *P* newer than *L*: *L* is retired by markers with no particles, counted,
  and *P* is compared with the next loaded tile.
- No tile loaded: the distributor waits.

The loader needs 249 beats a tile plus the free flag's round trip, which
brings back-to-back tiles to 267 cycles. It also waits for the buffer of the
tile before last, which is freed only after that tile's last convert. The full
rate (16 cycles a particle at 4 lanes, 24 at 2 or 3 lanes) therefore holds for
packets of at least 20 particles at 4 lanes, and at 2 or 3 lanes for packets
of a multiple of 8 particles from 16 up. At 2 lanes every packet size from 12
up keeps the array within 32 cycles a particle, the required one particle per
256 cycles of each partition taken over the eight. The round-robin gives the
partitions unequal shares of a packet that is not a multiple of 8, and the
least-used partition then returns one particle per 267.7 to 279.2 cycles,
more than 256, at 13, 17 and 19 particles. These figures come from simulation of the top at 4,
3 and 2 lanes, with both streams at full rate and every result taken at once,
for packets of 8 to 64 particles (run record "Document figures", section
Packet size).

Malformed streams
~~~~~~~~~~~~~~~~~

- A tile is good only if its header is followed by exactly 248 data beats with
  TLAST on the last one alone. An early TLAST, a missing TLAST, or TLAST on the
  header discards the tile with a tile error. The loader then discards beats
  until the next header beat. A header beat always starts a new tile, and the
  tile that it cuts is discarded with a tile error. A discarded tile is never
  marked loaded.
- Data beats outside a tile are discarded without a count, and are not
  converted. Conversion errors are counted for every data beat inside a tile,
  also in a tile that is later discarded.
- A missing TLAST is found at the 248th data beat, and the tile ends there.
- A dropped packet ends at its first TLAST beat. Its beats count neither as
  discarded beats nor as truncated particles.
- A tile-number difference of exactly -32768 counts as older.
- While the distributor is between packets, a beat without the packet-start
  flag is discarded and counted as a discarded beat. Inside a packet the flag
  and the tile number of later beats are ignored.
- TLAST on the first beat of a particle drops that half particle and ends the
  packet, which is counted as a truncated particle. The markers are sent as for
  any other end of packet.

A core reset loses the particles in flight and every tile already admitted,
and their packets are then dropped as older. The streams resynchronize at the
next header beat and the next beat with the packet-start flag.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The core holds an active configuration (array enable and partition mask) and
the newest copy of the ring registers. A change is applied only when the array
is drained:

- the loader is between tiles and holds no loaded tile,
- the distributor is between packets (a distributor that holds a packet's
  first beat while it waits for the packet's tile counts as between packets,
  so a change can apply before that tile is loaded),
- every enabled partition is idle with both buffers free, and
- the collector is empty.

When the copy clears the enable or changes the mask, the core stops tile intake
at the next tile boundary and keeps accepting packets until every tile already
accepted has been used. It then applies the copy. Setting the enable with an
unchanged mask applies at once. With no partition enabled (active mask 0) the
intake stays closed, as with the enable cleared. No accepted tile or packet is
lost, and the active mask and enable are shown in ``STATUS``. The fresh copy that the core
takes after a ring reset is handled the same way, so a ring reset alone in
mid-traffic never changes the mask under a packet.

An MBIST start is taken only when the enable is cleared and the array is
drained. In any other state it is refused and flagged. MBIST overwrites both
buffers of every partition, and every buffer is free after it.

Partition microarchitecture
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - input port
     - one waiting slot (a particle or a marker) on the ungated clock, with one
       credit
   * - weight unit
     - 24 one-dimensional weights from the particle in the slot, then four
       point weights a cycle during its gather
   * - address generator
     - walks 6 components x 16 columns, giving each bank its word and the
       crossbar its rotation ``n0 mod 4``
   * - tile cache
     - 8 x ``fakeram7_256x32``, four banks of an A and a B macro; SRAM wrapper
       with the BIST mux and a 32-bit comparator per macro
   * - crossbar
     - 4x4 rotation of the active buffer's read data in the SRAM read cycle
   * - MAC lanes
     - ``MAC_LANES`` lanes of a pipelined 24x16 multiply and a one-cycle
       40-bit accumulate with clear-select
   * - reduce and convert
     - 42-bit lane sum and FP32 conversion with the component's exponent
   * - push unit
     - one FP32 FMA pipeline, a two-context register file, the seed table and
       the static microprogram
   * - output port
     - two-entry result queue, sent against credits from the collector
   * - wrapper
     - IEEE 1500 wrapper (WIR, WBY, WBR on every functional port) on ``wrck``
   * - clock gates
     - a root gate next to the ``clk`` pin and one gate for each unit below it

Input port and credit
~~~~~~~~~~~~~~~~~~~~~

The slot holds one particle (four beats) or one marker. The partition grants
its one credit by a pulse on ``lane_in_credit`` after reset, and again each
time the slot empties, but never while the current gather has more than 64
cycles left at 4 lanes, or more than 96 at 2 or 3 lanes. The window opens at
the first column of Ez at 4 lanes and of Bx at 2 or 3 lanes. This bounds the
wait of a particle in the slot and keeps its latency within the budget (384
cycles at 2 or 3 lanes). With a sender that answers at once, gathers at 2 or 3
lanes still start every 192 cycles.

Gather
~~~~~~

A gather starts when the slot holds a particle whose weights are ready, the
buffer at the read pointer is loaded, the previous gather has issued its last
column, the push unit allows the start, and a result slot is free. The particle
then leaves the slot, and the next particle's weights are computed during the
current gather.

The gather walks the components in the order Ex, Ey, Ez, Bx, By, Bz, and each
component's 16 columns with ix outer and iy inner. Column *q* of the particle
(0 to 95) is issued in cycle ``q * CPC`` after the start, where CPC is the
number of cycles a column takes (1 at 4 lanes, 2 at 2 or 3 lanes). At 4
lanes, lane *k* takes point *iz* = *k*. At 2 lanes a column takes two cycles,
points 0 and 1 then 2 and 3, so lane 0 sums points 0 and 2. At 3 lanes a
column also takes two cycles, with points 0 to 2 and then point 3 in lane 0.
The sum *S* is the same at every lane count. Field component *c* reaches the
push unit no earlier than cycle ``16 * CPC * (c + 1)`` and no later than cycle ``16 * CPC * (c + 1) + 12``
after the start, because the push unit's field registers hold other values
until then.

Push schedule
~~~~~~~~~~~~~

The microprogram is a static schedule counted in cycles from the particle's
start. Each operation issues in an even cycle of that count. Two particles can
be in flight, the older one's tail running under the younger one's gather, and
a new start is allowed at an odd offset from the start of the particle in
flight, or at any offset at which the new particle's first operation falls
after the older particle's last. Two particles then never meet on an FMA slot.
At 4 lanes the allowed offsets are the odd ones from 97 to 129 and every offset
from 131, so they lie at most two cycles apart and a start wanted at 96 waits
one cycle. At 2 or 3 lanes every offset from 192 is allowed. A
project script checks the schedule's dependencies and its reservation table at
every allowed offset, and an assertion in the RTL fails if the FMA is offered
two operations in one cycle.

Cycle and latency budget
~~~~~~~~~~~~~~~~~~~~~~~~

At 4 lanes a gather takes 96 cycles, so a partition can start a particle every
97 cycles against the 128 required. The FMA pipeline has a latency of 4
cycles, and its four stages are operand read with Booth recoding, the
carry-save tree with addend alignment, the carry-propagate add with leading
zero count, and normalization with rounding. The push tail after Bz is 12
dependent operations, and the last nine operations share the even slots, so
the result is ready 58 cycles after Bz is due.

.. list-table:: Push schedule
   :header-rows: 1

   * - Lanes
     - Issue cycles
     - Bz due
     - Result cycle
   * - 4
     - 32 to 162
     - 108
     - 166
   * - 2 or 3
     - 76 to 258
     - 204
     - 262

The register file holds 15 registers of 32 bits and a tag in each of its two
contexts.

The latency of a particle is counted from the cycle in which its last beat
arrives at the partition to the cycle of its ``lane_out_last`` beat. It is at
most 256 cycles at 4 lanes and 384 at 2 or 3 lanes, for every particle whose
tile is loaded when its last beat arrives, while the result credits are not
withheld.

The top adds fixed stages on both sides. From the handshake of a particle's
second beat on ``particle_in`` to its last beat at the pins of column *j* takes
6 + *j* cycles, and from ``lane_out_last`` at column *j* to ``result_out_tvalid``
takes 3 + 2 *j* cycles, with no waiting. Under load a particle also waits in
the distributor for a partition's credit, so the latency at the top ports is
not bounded (302 cycles with both streams at full rate). The bench measures
the latency at the top ports and takes off the 9 cycles of column 0, so the
figure it holds to 256 overstates the far columns' latency by up to 9 cycles,
and it includes any wait at the merge stages.

Clocks, resets and idle power
-----------------------------

``clk`` serves the core of both levels. ``ring_clk`` serves the ring node and
``tck`` the TAP and the partition wrappers (as ``wrck``). The three are
asynchronous to each other. In the ``shift`` mode the tester drives ``clk`` and
``ring_clk`` from one 100 MHz source.

Each domain has its own reset: ``rst_n`` for ``clk``, ``ring_rst_n`` for
``ring_clk`` and ``trst_n`` (with the TAP's Test-Logic-Reset state) for
``tck``. Each is asserted asynchronously and released through a two-flop
synchronizer in its domain, which ``test_mode`` bypasses. The logic behind it
uses synchronous reset, because the scan flops of the library have no reset
pin. The partition's ``rst_n`` comes from the top's synchronizer and is
registered twice in the partition. Every clock gate is held open while its
registered reset is asserted, so that gated flops see the reset.

A reset of one domain leaves the others running. It returns its side of every
crossing handshake to idle and holds every port of its domain not ready.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it covers
   * - ``rst_n``
     - 16 ``clk`` cycles, clock running
     - synchronizer, spine stages, the partition's reset registers, the gate
       latch and the deepest pipeline
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, clock running
     - synchronizer and the ring side of the core handshake
   * - ``trst_n``
     - any, ``tck`` may be stopped
     - synchronizer, TAP controller, ``tdo_en`` and the MBIST start request at
       once, wrapper control and the TAP side of the MBIST handshake at the
       two ``tck`` edges that release the synchronizer

At power-up ``trst_n`` must be asserted, or the TAP put in
Test-Logic-Reset, before ``rst_n`` is released, as IEEE 1149.1 requires of
the TAP. The TAP reset drives ``wrstn`` low, which puts every partition's
wrapper in WS_BYPASS. The spine stages that carry ``lane_in_credit`` to the
distributor have no reset, so the credit counters need every partition's
credit output known and low for the depth of those stages (up to 4 cycles)
before the core's reset ends. A partition whose wrapper instruction is still
unknown can drive that output from its boundary register instead.

The stream readies and ``result_out_tvalid`` fall as soon as ``rst_n`` is
asserted, through the synchronizer's asynchronous clear. After ``rst_n`` the
core's active configuration is enable 0 and mask 0, and
its intake stays closed until it has taken a fresh copy of the ring registers.
The array counts as drained once every condition has held for 32 consecutive
cycles, which covers the round trip of the partitions' flags. A running MBIST
blocks every change. With the ring registers already set, the readies rise 37
cycles after ``rst_n`` is released.

The 16-cycle minimum of ``rst_n`` is set by the ring clock. The ring node must
see the core's side of the handshake fall for at least two ``ring_clk`` edges,
which needs 2 x 10 / 1.25 - 1 = 15 ``clk`` cycles. Shorter resets can lose the
fresh copy, and below 8 cycles a result from before the reset can still leave
the collector.

A tile is admitted when the tile port takes its header. The port holds up to
two beats ahead of the loader, so it can take a tile's header and first data
beat and then hold ``tile_in_tready`` low until the loader starts the tile.
From then to the tile's end it stays ready. Intake closes for a configuration
change only at a tile boundary. A packet's first beat can be taken while the
distributor waits for its tile, and the ready then stays low for the whole
wait. After ``ring_rst_n`` the ring registers return to
their reset values (array enable 1, mask all ones) and the core takes that copy
as a configuration change. A ``trst_n`` leaves the core and any MBIST run
untouched.

Clock arrival across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets split each period between the two levels with the clock
taken at the mean arrival, so a register that sits *d* from the mean takes
*d* from one side's budget. Each level is signed off with its port
registers held within 5% of the period or 30 ps, whichever is larger, of
their mean. The same bound holds across the levels:

- For each partition instance, the registers at both ends of the paths
  through its ports are held within that bound about their common mean.
  These are the partition's port registers, as the partition's own sign-off
  ``clocks`` check selects them, and the top's registers at the other end of
  those paths.
- The rule holds at SS and at FF, for ``clk`` at 1.25 ns (62.5 ps) and for
  ``tck``, which is ``wrck`` inside the partition, at 40 ns (2 ns).
- A clock gate's enable at the top does not count as a port register. Its
  clock pin sits one branch ahead of the registers that it feeds by design,
  and its enable is timed by the clock-gating setup and hold checks at every
  corner, at the top and in the flat run.

``make port-skew`` judges the rule on the final netlists and their
extracted wires. It also reports the number of register pairs more than
30 ps apart, which was the earlier rule.

The partition's views stage writes the mean clock arrival at its port
registers for each clock pin. After the last routing, the top's trim stage
balances its clock against it by threshold-voltage swaps of clock buffers,
with no new wire. It keeps a swap only where the worst setup at SS and hold
at FF stay at their floors.

Idle power
~~~~~~~~~~

Idle power is set by gating. The root gate of each partition closes when the
partition holds no particle, marker, tile write, result or BIST work. Only the
port input stages and the enable logic run on the ungated clock. The cache
gate also opens while the weight unit works, because the address generator
takes the waiting particle's first column from the weight unit. The top gates
its loader, distributor, collector and MBIST sequencer by their traffic.

Test structures
---------------

Scan
~~~~

Four chains in each partition and four at the top, 36 in all, stitched in
placement order, each level's chains within 5% of each other in length. The
SDFH scan flops have only QN, so a chain inverts at each flop. A DLLx1 lockup
latch goes wherever a chain passes between clock-tree branches (two gates or
two domains) and at every chain end on a partition pin. TAP and wrapper flops
on ``tck`` and ``wrck`` are outside the chains and are tested through the TAP.
In ``test_mode`` every clock gate is open and the reset synchronizers are
bypassed.

The placement stage stitches the chains after global placement:

- The flops are grouped by the net on their clock pin, so that each gated
  branch and each free clock root is one group. Within a group the flops
  follow a serpentine through the group's own box, and the groups of a clock
  follow a serpentine through their centres. The clock with the most flops
  comes first, so that every ``scan_in`` meets a ``clk`` register and no
  chain passes from a ring register back to a core register.
- The sequence is cut into four chains whose lengths differ by one flop at
  most. No chain ends on a synchronizer's first stage.
- A DLLx1 lockup latch, clocked by the flop before it, stands at each change
  of group and, in the partition, at each chain end. It passes the bit at the
  falling edge, half a period after the last flop launched it. The top's
  chains end on its own ``scan_out`` ports and have no end latch, because
  half a shift period after the top's clock insertion missed the port's
  output budget.
- Each chain end drives its ``scan_out`` through an AND2 with ``scan_en``.
  ``scan_out`` is therefore low whenever ``scan_en`` is low, as the RTL ties
  it, and constant in the functional modes. The tester strobes ``scan_out``
  only while ``scan_en`` is high.
- Each level writes its chain order to ``scan_chains.csv`` (one line a chain)
  and ``scan_order.csv`` (one line a cell) beside its database for the
  hand-off.

A chain is timed in shift at 10 ns. Because the partition's end latch
passes its bit at the falling edge, its ``scan_out`` keeps 40% of the period
outside, like the wrapper ports, where the other partition ports keep 50%.
Outside shift the top holds the partitions' ``scan_out`` pins low by case
analysis, as their end gates do, since the timing views keep the arc from
``clk``. In shift every flop takes SI, so the ring's held data and request
into the core's D pins capture nothing, and their hold is cut there.

The top's last chain ends on ring registers, whose clock reaches them about
450 ps before ``clk``'s mean arrival, from which ``scan_out``'s budget counts.
The flow therefore keeps that path's hold at the common edge, as shift times
it, and pads it with hold buffers. Its setup is left to shift's 10 ns.

IEEE 1500 wrapper
~~~~~~~~~~~~~~~~~

Each partition has a 3-bit WIR, a one-bit WBY and a WBR with one cell on every
functional port, all on ``wrck``. The instructions are WS_BYPASS (000),
WS_EXTEST (001), WS_INTEST (010) and WS_SAMPLE (011). Other codes act as
WS_BYPASS, and ``wrstn`` low selects WS_BYPASS at once, without waiting for a
``wrck`` edge. The top drives ``wrstn`` low from the asynchronous assertion of
its TAP reset and in Test-Logic-Reset, so with the power-up order of the
section Clocks, resets and idle power no partition can power up in
WS_INTEST or WS_EXTEST while the core leaves its reset. Under WS_INTEST the core's
inputs come from the WBR's update stage, and under WS_EXTEST the partition's
outputs do. The eight wrappers are chained from ``u_lane_0`` to ``u_lane_7``.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. The
instructions and data registers are listed in the interface notes. IDCODE is
selected after Test-Logic-Reset.

Memory BIST
~~~~~~~~~~~

The sequencer runs March C- on all 64 macros in parallel, first with a solid
background and then with a checkerboard background. One pass is 10 x 256 =
2,560 cycles, so a run with both backgrounds, the lead-in, the settling and
the transfer of the 64 fail flags takes 5,650 cycles, well inside the 50,000
allowed. The fail flags return through a one-bit chain in the order
``u_lane_0`` to ``u_lane_3``, then ``u_lane_7`` to ``u_lane_4``, with one top
register a hop. It is started
and read back through the TAP.

Size
----

The first synthesis replaced the plan's estimate of 30,000 cells a partition
and 14,000 at the top.

.. list-table:: Cells (flow synthesis, SS)
   :header-rows: 1

   * - Level
     - First synthesis
     - After placement
   * - ``push_lane`` at 4 lanes
     - 46,767 (5,404 flops)
     - 44,398
   * - ``fgp_array`` without the partitions
     - 24,176 (5,455 flops)
     - 25,158

The weight unit (about 13,400 cells, with its five 16x16 point-weight
multipliers), the MAC lanes (11,900) and the push unit (11,500) make up most
of the partition. At the top, the result collector's merge FIFOs are half the
cells. A flat synthesis of the partition gives 44,396 cells at 4 lanes, 40,770
at 3 and 36,720 at 2. Two lanes would come nearest 30,000, but they give a
gather every 192 cycles, as 3 lanes do. That is within the 256 required at
2 lanes but misses both the array's 16 cycles per particle and the
partition's 128. We therefore keep ``MAC_LANES`` at 4, and the array is about
8 x 44,400 + 25,200 = 380,000 cells.

Floorplan
---------

Partition
~~~~~~~~~

The first placement in the planned 182 x 91 um outline had 6,296 um2 of cells.
Allowing 12% for the clock tree, hold buffers and late repair, plus 112 um2 of
taps and 2,809 um2 of macros, the block needs 9,973 um2, or 18,469 um2 of core
at 54%. At 2:1 that is 192.2 x 96.1 um, and we use a die of 194.400 x 97.200 um
(core 192.240 x 95.040 um, 352 rows), whose width is a multiple of the 0.432 um
grid shared by the site and the M3 and M5 pitches.

- The eight macros stand in one row along the north edge. Bank *b* has its A
  macro (MY, pins east) and its B macro (R0, pins west) around a 12 um channel
  that holds the bank's read select, write path and comparators, and each pair
  is centred on a quarter of the core. The macros keep a 2 um halo.
- Every signal pin is on the south edge, on M3 and M5, grouped from west to
  east: particles and control, BIST, test and wrapper, ``clk`` and ``rst_n``
  (46 to 50% of the edge), tiles, results.
- The root clock gate is fixed two rows above the ``clk`` pin.
- The grid has M1 and M2 follow-pins, M5 straps of 0.12 um and M6 straps of
  0.288 um at 5.4 um pitch. The M6 straps are the block's supply pins, and the
  M5 straps reach the macros' M4 supply pins. Signals route on M2 to M6.

Top
~~~

- Two rows of four partitions, the north row R0 and the south row MX, so that
  every pin edge faces the 24.0 um spine. A spine of 12 um left 1,708 gcells
  of horizontal overflow in it on the placed top, and 24 um none. The column
  pitch is 206.064 um, which leaves channels of 11.664 um.
- A west block of 30 um holds the distributor, loader, collector end, ring
  node, TAP and MBIST sequencer beside the stream ports on the west edge.
- Ring and TAP ports and the top's own scan chains are at the south-west
  corner, and each partition's scan ports lie under its column.
- The die is 845.856 x 220.590 um. Signals route on M1 to M7. The grid adds M7
  straps (0.544 um at 10.8 um pitch) and M8 and M9 straps (1.6 um at 8 um
  pitch) for the bumps.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, and the limit of 3% holds at 1.25 times the
larger of the push and the shift load, so at one times the load the sum must
stay under 2.4%. We give 0.6% to the partition and 1.8% to the top. Sign-off
judges the push workload at each level. The project's own check
(``make ir-check``) scales to 1.25 times, judges the shift load as well, and
adds the partition's drop to the top's.

- The bumps are 20 um square pads on a 48 um grid, VDD and VSS alternating
  along rows and columns, in an array centred on the die (90 pads, 45 a
  rail). A pad of a little under half the pitch is usual and leaves 28 um
  between neighbouring pads. Each pad feeds every M9 strap of its net under
  it.
- The analysis gives a hardened block's current to one point at the centre
  of each pin shape. That would send each partition's whole load through the
  middle of its M6 pins, where its cells in fact feed the pins over their
  length. At the top each partition's load is therefore drawn in equal shares
  at points every 5.4 um (its M5 strap pitch) along its M6 pins. The share
  ignores that the SRAMs, 12 of the partition's 42.4 mW, sit along one edge.

Port budgets
~~~~~~~~~~~~

Every partition port is registered on both sides, so each side gets half the
``clk`` period. The wrapper ports get 40% of the ``wrck`` period, because
``wso`` is selected combinationally by ``select_wir``. ``scan_out`` also keeps
40% outside, since its lockup latch passes the bit half a period late.

The functional, scan and MBIST modes hold every wrapper in WS_BYPASS, the
state that ``wrstn`` sets. Sign-off's timing and the partition's timing views
therefore hold the WIR's update stage by case analysis, and the functional
ports carry no ``wrck`` arcs. The implementation flow leaves the WIR free, so
that repair also sees the boundary register's paths. Between ``clk`` and
``wrck`` the bounds are two core periods into the boundary register, whose
capture on the 40 ns ``wrck`` sees values held for many core cycles, and one
core period out of its update stage. The top's ports follow
the requirements: 500 ps for the particle and result streams, 650 ps for the
tile stream, 4 ns for the ring and 40% of the TCK period for the TAP, with
BUFx4_ASAP7_75t_R drivers and loads of 4 fF (particle, result, ring) and 10 fF
(tile, TAP, scan).

Timing exceptions
~~~~~~~~~~~~~~~~~

These are every multicycle and false path in the constraints of both
levels. The flow's timing leaves ``test_mode``, ``scan_en`` and the wrapper
instruction free, where sign-off's modes hold them by case analysis, so some
exceptions apply in the flow alone. Rules 1 to 3 stay inside one clock.
Rules 4 to 9 cross between clocks, and each crossing keeps a bound by
``set_max_delay -ignore_clock_latency``.

.. list-table::
   :header-rows: 1
   :widths: 4 20 14 12 50

   * - #
     - Exception
     - Applies
     - Clocks
     - Reason and proof
   * - 1
     - partition and top: multicycle, setup 8 and hold 7, from ``scan_en``
       and ``test_mode``
     - flow
     - inside ``clk``
     - The pins change only at shift-cycle boundaries, eight core cycles
       (10 ns) apart. The scan shift simulation's protocol assertion checks
       this. At the top, their paths to ``ring_clk`` and ``tck`` registers
       keep a bound of one shift cycle (10 ns) instead.
   * - 2
     - partition and top: multicycle, setup 8 and hold 7, to ``scan_out``,
       with 40% of 10 ns outside
     - flow
     - inside ``clk``
     - ``scan_out`` follows ``scan_en`` through the chain-end AND2, so it
       changes only in shift, at 10 ns. The same assertion stands behind
       it, and the scan shift simulation sees ``scan_out`` low in every
       sample with ``scan_en`` low.
   * - 3
     - top: false hold from ``rst_n``, ``ring_rst_n``, ``trst_n`` and
       ``ring_node_id``
     - all modes
     - each inside its own domain
     - Each reset is asserted asynchronously and released through the
       two-flop synchronizer of its domain, and held for its minimum length
       by the reset protocol (section Clocks, resets and idle power). In
       scan test ``test_mode`` bypasses the synchronizers and the tester
       drives the resets between captures. ``ring_node_id`` is a strap,
       fixed while the ring runs. Bounds of 1.25 ns, 10 ns, 40 ns and
       10 ns replace setup. ``test=reset_core``, ``test=reset_ring``,
       ``test=reset_all`` and the four-state reset simulation cover the
       protocol.
   * - 4
     - partition: false hold between ``clk`` and ``wrck``, both ways
     - flow
     - crossing
     - The boundary register captures on the 40 ns ``wrck`` values that
       have been held for many core cycles, and its update stage changes
       only under a wrapper instruction. Bounds of 2.5 ns into and 1.25 ns
       out of the boundary register replace setup. Sign-off holds every
       wrapper in WS_BYPASS, where no such path is left. ``test=tap``
       covers WS_SAMPLE and WS_EXTEST.
   * - 5
     - top: false setup from ``ring_clk`` to ``scan_out``
     - flow
     - crossing
     - The last chain ends on ring registers, whose bit reaches
       ``scan_out`` only in shift, where ``clk`` and ``ring_clk`` come from
       one source. Sign-off's ``shift`` mode times the path as one clock.
   * - 6
     - top: multicycle hold 7 (end) from ``ring_clk`` to ``scan_out``
     - flow
     - crossing
     - Rule 2 counts its hold edge in launch periods, which are
       ``ring_clk``'s here. This returns the hold check to the common edge,
       as shift times it, so that the flow pads the path.
   * - 7
     - top: false hold between ``clk`` and ``ring_clk``, both ways (in the
       flow, from ``ring_clk`` only to ``clk`` registers)
     - all modes but ``shift``
     - crossing
     - The ring and the core exchange held data under a request and
       acknowledge handshake, each level through a two-flop ``sync_bit``.
       A bound of one core period replaces setup each way. ``test=config``
       and ``test=reset_ring`` cover the handshake.
   * - 8
     - top: false hold from ``ring_clk`` to ``clk`` registers
     - ``shift``
     - crossing
     - Every flop takes SI in shift, and the chains pass from core
       registers to ring registers and never back, so the ring's held data
       and request reach no ``clk`` D pin that captures. The chain order
       files show chain 35 ending on ``ring_clk``.
   * - 9
     - top: false hold between ``clk`` and ``tck``, both ways
     - all modes
     - crossing
     - The MBIST request, acknowledge and status pass through two-flop
       ``sync_bit`` stages, and the fail flags are held by the core while
       done is set. A bound of one core period replaces setup each way.
       ``test=tap`` runs MBIST through the TAP, with a TAP reset in the
       middle of a run.

Verification
------------

We check every result bit for bit against the reference model (``model/``).
The model computes the loader conversion, the weights, the 42-bit sums at 2,
3 and 4 lanes, the conversion and the 50 FMA operations with plain integers,
and follows the tile switch protocol at stream level. Its self-test compares
the FMA with an independent rational computation on ties, cancellations,
overflows, flush boundaries, zero signs and special values, and fails on a
wrong tie rule.

The self-checking testbench was written from this specification. It has
twelve runs on the top's ports and is also the partition's bench, since every
partition is tested where it stands.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - 630 particles over 12 tiles with the tile number wrapping through 0 and
       every exponent changing; prints the throughput figures
   * - ``test=stalls``
     - random arrival gaps and result backpressure with every credit in use,
       and the latency of every particle (two seeds)
   * - ``test=malformed``
     - each tile and packet error of the section Malformed streams
   * - ``test=stress``
     - full-scale and extreme fields, NaN and infinities, fractions 0 and
       1 - 2^-31, and a tile of values far below its exponent's range; then
       deep FMA cancellations with B at zero, whose sums keep their leading
       one anywhere from bit 0 to bit 44 of the product
   * - ``test=wrap``
     - lost tiles on both sides of the tile-number wrap
   * - ``test=wrap_reset``
     - ``rst_n`` in the cycle after the header of tile 0 is taken at the wrap,
       and again after the first beat of packet 0; both readies rise 37 cycles
       after the release, and tiles and packets 0 and 1 then return exact
       results
   * - ``test=reset_core``, ``test=reset_ring``, ``test=reset_all``
     - each reset alone in mid-traffic, all together, at minimum length, an
       access in the first cycle after each, and ``rst_n`` in each cycle of a
       ring transfer
   * - ``test=config``
     - ring registers, enable and mask changes with the drain rule, a partial
       mask, configuration after a reset of either side
   * - ``test=tap``
     - IDCODE, BYPASS, wrapper access (the eight boundary registers in
       WS_SAMPLE through Pause-DR, a result driven by WS_EXTEST with ``clk``
       stopped, WS_BYPASS restored by Test-Logic-Reset), MBIST through the TAP,
       refused during traffic

Every run starts with ``trst_n`` asserted at time zero and released before
``rst_n``, as at power-up, because the spine stages that carry the
partitions' credits have no reset and need the wrappers in WS_BYPASS before
the core leaves its reset. A failed assertion of the RTL fails the run in
every bench and script. The bench checks the scan protocol that the flow's
timing assumes: ``scan_en`` and ``test_mode`` change only within 0.5 ns
after a shift-cycle boundary, eight ``clk`` cycles apart, and ``scan_out`` is
sampled only there. Built with ``IDLE_ENABLES``, it also checks that every
clock gate's enable and every SRAM read is low once the array has been idle
for 128 cycles, which the sign-off's bench rules leave out because the
check reads inside the design.

Unit benches cover the FMA (42,052 vectors), the push unit (800 particles
with overlapping starts) and the partition alone at 2, 3 and 4 lanes. A
project script checks the push schedule's dependencies and its reservation
table at every allowed offset for both column rates. The scan shift run on
the final netlists judges the same scan protocol, and the MBIST top bench
also runs on the RTL in four-state simulation.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b2c97de, the RTL of both levels' signed-off
layouts. The bench, coverage and mutants pass on it at both levels. Every
later change under ``rtl/`` names in its commit message the report, review
finding or failing test that calls for it.

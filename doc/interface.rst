PULI-FGP interface
==================

These tables give what is seen at the ports and registers of ``fgp_array``
and ``push_lane``. The formats and rules behind them are in the PULI-FGP
specification.

Top ports (fgp_array)
---------------------

Every stream uses the AXI4-Stream handshake, with a transfer in each cycle in
which valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``particle_in_tdata``
     - in
     - 128
     - clk
     - particle beats
   * - ``particle_in_tuser``
     - in
     - 17
     - clk
     - [15:0] tile number, [16] first beat of a packet
   * - ``particle_in_tvalid``, ``particle_in_tlast``
     - in
     - 1
     - clk
     - TLAST on the last particle of a packet
   * - ``particle_in_tready``
     - out
     - 1
     - clk
     -
   * - ``result_out_tdata``
     - out
     - 128
     - clk
     - ``{tag, uz', uy', ux'}``
   * - ``result_out_tvalid``
     - out
     - 1
     - clk
     -
   * - ``result_out_tready``
     - in
     - 1
     - clk
     -
   * - ``tile_in_tdata``
     - in
     - 128
     - clk
     - header or four FP32 values
   * - ``tile_in_tuser``
     - in
     - 1
     - clk
     - header beat
   * - ``tile_in_tvalid``, ``tile_in_tlast``
     - in
     - 1
     - clk
     -
   * - ``tile_in_tready``
     - out
     - 1
     - clk
     -
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock and reset
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring bytes to the next node
   * - ``ring_node_id``
     - in
     - 4
     - static
     - node address strap
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - driven on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, clk in shift
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - clk in shift
     - chains 0 to 31 pass through ``u_lane_(i/4)``, chains 32 to 35 are the
       top's

Partition ports (push_lane)
---------------------------

Every partition port is registered on both sides of the boundary, except
``clk``, the wrapper and scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the top's synchronized reset, which is registered twice,
       so every input at the first two ``clk`` edges after it rises is ignored
   * - ``lane_in_data``
     - in
     - 64
     - particle beat or marker
   * - ``lane_in_valid``
     - in
     - 1
     - this partition's beat
   * - ``lane_in_last``, ``lane_in_marker``
     - in
     - 1
     - last beat of a particle, end-of-tile marker
   * - ``lane_in_credit``
     - out
     - 1
     - one-cycle pulse, one slot credit
   * - ``lane_out_data``
     - out
     - 64
     - result beat
   * - ``lane_out_valid``, ``lane_out_last``
     - out
     - 1
     - result beat valid, second beat
   * - ``lane_out_credit``
     - in
     - 1
     - one-cycle pulse, one beat credit
   * - ``tile_write_valid``, ``tile_write_header``
     - in
     - 1
     - tile bus write, header (commit) write
   * - ``tile_write_address``
     - in
     - 8
     - word address
   * - ``tile_write_data``
     - in
     - 96
     - four 24-bit values, bank *i* in bits 24 *i* + 23 to 24 *i*
   * - ``tile_buffer_free``
     - out
     - 1
     - the buffer at the write pointer is free
   * - ``lane_enable``
     - in
     - 1
     - partition enabled in the active mask
   * - ``lane_busy``
     - out
     - 1
     - any work held or any buffer not free
   * - ``bist_mode``
     - in
     - 1
     - memory BIST owns the macros
   * - ``bist_write``, ``bist_read``
     - in
     - 1
     - March operation strobes
   * - ``bist_address``
     - in
     - 8
     - word address of all eight macros
   * - ``bist_pattern``
     - in
     - 2
     - [0] data polarity, [1] checkerboard background
   * - ``bist_shift``, ``bist_chain_in``
     - in
     - 1
     - fail flag chain shift and input
   * - ``bist_chain_out``
     - out
     - 1
     - fail flag chain output
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``wrck``, ``wrstn``, ``wsi``, ``select_wir``, ``shift_wr``,
       ``capture_wr``, ``update_wr``
     - in
     - 1
     - IEEE 1500 wrapper serial port
   * - ``wso``
     - out
     - 1
     - wrapper serial output

Particle beats on the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A particle is four 64-bit beats to one partition, a marker one beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - 63:32
     - 31:0
     - last
     - marker
   * - 0
     - y
     - x
     - 0
     - 0
   * - 1
     - tag
     - z
     - 0
     - 0
   * - 2
     - uy
     - ux
     - 0
     - 0
   * - 3
     - k
     - uz
     - 1
     - 0
   * - marker
     - 0
     - 0
     - 1
     - 1

A sender holds one credit for the slot of each partition and sends a particle
or a marker only against it. After reset the partition grants the credit with a
pulse on ``lane_in_credit``, so the sender starts with none.

Result beats on the spine
~~~~~~~~~~~~~~~~~~~~~~~~~

A result is two beats. Beat 0 is ``{uy', ux'}`` and beat 1, with
``lane_out_last``, is ``{tag, uz'}``. The partition sends a beat only against a
credit from the merge stage it feeds. The merge stage grants its credits after
reset, one pulse a cycle, so the partition starts with none. Each credit lets
the partition send one beat, and it sends as soon as it holds one. It holds at
most 15.

Tile bus
~~~~~~~~

A tile is 248 data writes (``tile_write_header`` low, address 0 to 247)
followed by one header write (``tile_write_header`` high) whose bits 47 to 0
carry the exponents ``{Bz, By, Bx, Ez, Ey, Ex}``, Ex in bits 7 to 0. Data
writes go to the buffer at the partition's write pointer, and the header write
marks it loaded. A disabled partition ignores the tile bus. The loader starts a
tile only when ``tile_buffer_free`` of every enabled partition, seen through
the spine stages, has been high since its last header write. The data writes
may come in any address order. The header write's data above bit 47 and its
address are ignored.

Memory BIST port
~~~~~~~~~~~~~~~~

While ``bist_mode`` is high the eight macros of the partition take their
address, write data and enables from the BIST port. A write stores the
background word ``D`` at ``bist_address`` in all eight macros, and a read
compares each macro's word with ``D`` and sets that macro's fail flag on a
mismatch. ``D`` is all ones or all zeros after ``bist_pattern[0]`` for a solid
background. For the checkerboard it is ``32'hAAAAAAAA`` when
``bist_address[0] ^ bist_pattern[0]`` is 1 and ``32'h55555555`` otherwise. The
fail flags clear when ``bist_mode`` rises. With ``bist_shift`` high the eight
flags shift one place a cycle towards ``bist_chain_out``, macro 7 (bank 3, B)
first and macro 0 (bank 0, A) last, taking ``bist_chain_in`` behind them. When
``bist_mode`` falls, both buffers become free.

Ring node
---------

The ring is an 8-bit daisy chain on ``ring_clk``. A frame is six bytes sent in
six consecutive cycles with ``ring_in_valid`` high, and frames are separated by
at least one idle cycle. A node that resets discards bytes until an idle cycle.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - command: [7:6] kind (0 read, 1 write, 2 response), [3:0] node address
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

A request whose node address equals ``ring_node_id`` is taken by the node,
which sends a response frame in its place with the same address and the
register's value after the access. Other frames pass with one cycle of delay.
Only one request may be outstanding on the ring at a time.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - ``0x46475031``
     - identification
   * - 0x04
     - ``CONTROL``
     - RW
     - 1
     - [0] array enable
   * - 0x08
     - ``MASK``
     - RW
     - 0xFF
     - [7:0] partition enable mask. With no bit set the intake stays closed,
       as with the enable cleared.
   * - 0x0C
     - ``STATUS``
     - RO
     - 
     - [0] drained, [1] change pending, [2] MBIST running, [15:8] active
       mask, [16] active enable
   * - 0x10
     - ``ERRORS``
     - RW1C
     - 0
     - [0] tile format, [1] field conversion, [2] packet dropped, [3] tile
       retired, [4] particle truncated, [5] beat discarded, [7] MBIST start
       refused
   * - 0x14
     - ``DROPPED_PACKETS``
     - RO
     - 0
     - packets dropped, 16 bits, saturating
   * - 0x18
     - ``RETIRED_TILES``
     - RO
     - 0
     - tiles retired by a newer packet, 16 bits, saturating
   * - 0x1C
     - ``TRUNCATED_PARTICLES``
     - RO
     - 0
     - 16 bits, saturating
   * - 0x20
     - ``TILE_ERRORS``
     - RO
     - 0
     - tiles discarded, 16 bits, saturating
   * - 0x24
     - ``CONVERSION_ERRORS``
     - RO
     - 0
     - field values with a conversion error, 16 bits, saturating
   * - 0x28
     - ``DISCARDED_BEATS``
     - RO
     - 0
     - particle beats discarded between packets, 16 bits, saturating
   * - 0x40 + 4 *i*
     - ``LANE_RESULTS[i]``
     - RO
     - 0
     - results returned by ``u_lane_i``, 32 bits, wrapping

``CONTROL`` and ``MASK`` live on the ring side and are copied to the core by a
request and acknowledge handshake with held data. ``STATUS``, ``ERRORS`` and
the counters live in the core and are read through the same handshake. The
counters and error flags are cleared by ``rst_n`` alone. Unused addresses read
0 and ignore writes. Bits not listed read 0 and ignore writes.

TAP instructions
----------------

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, ``0x0F6A0001``
   * - 0100
     - WRAPPER_INSTRUCTION
     - the eight WIRs in series (``select_wir`` high)
   * - 0101
     - WRAPPER_DATA
     - the eight WBY or WBR in series, as each WIR selects
   * - 1000
     - MBIST_CONTROL
     - 1 bit: a 1 updated starts a run
   * - 1001
     - MBIST_STATUS
     - 67 bits: [0] running, [1] done, [2] refused, [66:3] fail flags of
       macros 0 to 63 (``u_lane_i`` macro *m* at bit 3 + 8 *i* + *m*)
   * - 1111 and others
     - BYPASS
     - 1 bit

The instruction register captures 0001. The wrapper serial port follows the
controller: ``shift_wr`` in Shift-DR, ``capture_wr`` in Capture-DR and
``update_wr`` in Update-DR of the two wrapper instructions, with ``wrck`` equal
to ``tck``.

Each partition's WBR has 244 cells. Cell 0 is next to ``wso`` and shifts out
first, and cell 243 is next to ``wsi``. Within a bus the most significant bit
has the highest cell.

.. list-table:: Boundary register of push_lane
   :header-rows: 1

   * - Cells
     - Port
   * - 243
     - ``lane_busy``
   * - 242
     - ``tile_buffer_free``
   * - 241
     - ``lane_out_last``
   * - 240
     - ``lane_out_valid``
   * - 239 to 176
     - ``lane_out_data[63:0]``
   * - 175
     - ``lane_in_credit``
   * - 174
     - ``lane_enable``
   * - 173 to 78
     - ``tile_write_data[95:0]``
   * - 77 to 70
     - ``tile_write_address[7:0]``
   * - 69
     - ``tile_write_header``
   * - 68
     - ``tile_write_valid``
   * - 67
     - ``lane_out_credit``
   * - 66
     - ``lane_in_marker``
   * - 65
     - ``lane_in_last``
   * - 64
     - ``lane_in_valid``
   * - 63 to 0
     - ``lane_in_data[63:0]``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - tile write and a gather of one buffer
     - cannot meet: writes go only to a free buffer, gathers only to a loaded
       or active one
   * - two results at one merge stage
     - round-robin between north, south and east, switching only after a
       result's second beat, so the order between them is free
   * - a ring write against a status read
     - the ring carries one request at a time, so they are served in the order
       sent
   * - a configuration copy against traffic
     - applied only when drained, after the core has drained itself
   * - an MBIST start against traffic
     - refused and flagged unless the enable is cleared and the array drained
   * - an MBIST start against a configuration change that sets the enable
     - A start decided in the cycle in which the change applies is refused
       (MBIST_STATUS bit 2, ``ERRORS`` bit 7) and the change applies. A start
       taken first runs, ``STATUS`` bit 16 stays 0 and the change stays
       pending (``STATUS`` bit 1) until the run ends. No stream beat is taken
       from the start of a run to its end.
   * - a marker against particles
     - a partition takes its marker behind its particles of the same packet,
       in the order sent
   * - a core reset against a ring or TAP access
     - the ring or TAP side waits, and the access completes after the core
       reset ends; the core's values are then the reset values

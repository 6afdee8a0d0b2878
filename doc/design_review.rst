PULI-FGP design review
======================

The plan was reviewed against the requirements before design work started,
and read a second time later. Each row gives a case that failed on the plan,
its severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered ready on the spine returns about 12 cycles late, so the
       distributor overruns a partition's input queue or stalls all eight.
       The result chain has the same round trip.
     - high
     - Credits instead of ready: one counter per partition in the
       distributor, and credits sized to the round trip at every merge input.
     - ``test=stalls`` runs with every credit in use and random result
       backpressure, every tag back once
   * - 2
     - The FMA schedule held only at one start offset, so starts 97 to 160
       cycles apart put two operations on one FMA slot and gave wrong
       momenta without an error.
     - high
     - Operations issue only in even cycles of their particle, and a start is
       allowed at an odd offset from the particle in flight or once the new
       particle's first operation falls after the older one's last. A script
       checks
       the reservation table at every allowed offset, and an RTL assertion
       fails on two issues in one cycle.
     - schedule check script (seen to fail on a conflicting table);
       ``test=stalls`` with random gaps, exact results
   * - 3
     - With a two-particle queue a particle could wait 96 cycles before its
       gather and leave after 272 cycles, over the 256 allowed.
     - high
     - One waiting slot whose credit returns only when the current gather has
       at most 64 cycles left at 4 lanes, or 96 at 2 or 3 lanes.
     - latency of every particle measured in ``test=stalls``
   * - 4
     - The next tile's exponent became active while the last Bz column of the
       old tile was still in the multiply and convert.
     - medium
     - The buffer select travels with each particle, and a buffer is freed
       only after its last convert retires.
     - ``test=workload`` with a new exponent at every tile, exact results
   * - 5
     - Packets and tiles paired by count: a reset in mid-tile or a malformed
       TLAST shifts every later pairing without an error.
     - high
     - Tile numbers in the header and the particle stream, pairing by number
       with counted drops and retirements, and resynchronization on the header
       and the packet-start flag.
     - ``test=malformed``, ``test=reset_core``
   * - 6
     - An MBIST start or mask change with loaded tiles frees those buffers, so
       later packets use later tiles and the last ones hang.
     - medium
     - A configuration change is applied only when drained, and the core
       drains itself first without losing an accepted tile. An MBIST start in
       any other state is refused and flagged.
     - ``test=config``, ``test=tap``
   * - 7
     - The synchronous reset never reaches flops behind a closed clock gate,
       so valid bits and the free flags keep stale values.
     - high
     - The registered reset holds every gate open, and the reset's minimum
       length covers the synchronizer, the reset registers, the gate latch and
       the deepest pipeline.
     - ``test=reset_core`` and ``test=reset_all`` at the minimum length; the
       four-state reset simulation on RTL (``make reset-xcheck``)
   * - 8
     - A fraction of 1 - 2^-17 rounded to 1.0 moves the stencil, and rounded
       weights at fraction 0 overflow a 40-bit reduce on a full-scale field.
     - medium
     - Truncate the fraction to 16 bits, weights that sum to one exactly, and
       a 42-bit reduce with saturation at the conversion.
     - ``test=stress`` (fractions 0 and 1 - 2^-31, full-scale uniform fields)
   * - 9
     - A core reset alone restores the default mask while the ring registers
       still hold another, so a partition with failing macros is used again.
     - medium
     - The core takes a fresh copy of the ring registers after a reset of
       either side, before it opens intake.
     - ``test=reset_core``, ``test=reset_ring``
   * - 10
     - Packets of fewer than 20 particles at 4 lanes leave the partitions
       waiting at tile switches, because the loader starts a tile only once
       the buffer of the tile before last is free, after that tile's last
       convert. With both streams at full rate and every result taken at
       once, packets of 18, 19 and 20 give 17.083, 16.316 and 15.600 cycles
       a particle in the steady state (run record "Document figures",
       section Packet size).
     - medium
     - The specification states the condition (20 particles at 4 lanes, a
       multiple of 8 from 16 at 2 or 3). Two tiles take one packet's span
       from its first gather to its last convert, plus the loader's 267
       cycles and the stages between. At 4 lanes, for 17 to 24 particles,
       that is 4 *N* + 544 cycles (two more gathers of 97 cycles after the
       first wave, 4 cycles a particle on the spine, 418 fixed), which fits
       the figures above and is at most 32 *N*, two packets at the full
       rate, from *N* = 20. At 2 or 3 lanes gathers start every 192 cycles
       and the last convert comes 96 cycles later (Bz due at 204, not 108),
       so a packet of 8 *q* particles gives 192 *q* + 350 cycles, at most
       48 *N* from *N* = 16. In a packet of 8 *q* + *r* particles, with *r*
       from 1 to 7, the markers wait until the *r* partitions that hold its
       last particles reach Bx, 96 cycles into their gathers, while the other
       8 - *r* stand idle, so every packet switch loses the full rate.
     - ``test=workload`` prints the packet sizes and the cycles per
       particle, and ``scripts/packet_sweep.py`` sweeps the packet size at
       4, 3 and 2 lanes
   * - 11
     - The spine carries about 300 wires, not 250, and 180 x 90 um is below
       the core that the area needs.
     - low
     - Figures corrected, and the outline is set from the first placement.
     - top global route (runs/fgp_array_fourth_final.rst); partition utilization
       from the final database (``make utilization-check``)
   * - 12
     - After a clean core reset the distributor discarded beats through the
       next TLAST, so the first whole packet was lost and its tile retired as
       an error.
     - high
     - A packet-start flag in ``particle_in_tuser[16]``. Between packets a
       beat without it is discarded and counted, so a reset loses only the
       particles in flight and the tiles already admitted, with their
       packets.
     - ``test=reset_core`` (a reset with the array drained loses nothing)
   * - 13
     - Clearing the enable freed a loaded tile that was already accepted, so
       its packet was later dropped.
     - high
     - Clearing the enable stops tile intake at the tile boundary, and packets
       are taken until every accepted tile is used.
     - ``test=config``
   * - 14
     - A ring reset alone restored the mask in mid-traffic under two
       conflicting rules, giving either partitions without their tile or a
       register that disagrees with the core.
     - high
     - The copy after a ring reset is a configuration change like any other,
       applied after the core has drained, and ``STATUS`` shows the active
       mask.
     - ``test=reset_ring``
   * - 15
     - "Older" was undefined at the wrap of the 16-bit tile number, so a
       reset near 65535 retired a whole run of tiles.
     - medium
     - Tile numbers form one sequence modulo 65536 across time steps and are
       compared by signed 16-bit difference.
     - ``test=wrap`` (lost tiles on both sides of the wrap)
   * - 16
     - The partitions' wrapper instruction was cleared by a ``tck`` register,
       so after power-up the core left reset while the INTEST and EXTEST
       selects were still unknown and took unknown credit pulses. Found by
       the four-state reset simulation, not by the review.
     - high
     - ``wrstn`` falls with the TAP reset's asynchronous assertion and clears
       the wrapper instruction at once. At power-up ``trst_n`` must be
       asserted, or the TAP put in Test-Logic-Reset, before ``rst_n`` is
       released.
     - four-state reset simulation (``make reset-xcheck``), which asserts
       every reset from time zero; the MBIST top bench on the RTL, which
       fails 12 ``lane_credits`` assertions when ``trst_n`` starts low with
       no falling edge and none with one

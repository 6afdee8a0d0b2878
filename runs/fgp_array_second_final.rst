fgp_array: second pass to GDS
=============================

This pass took the top from synthesis to GDS on 8 threads with the views of
the second partition pass (``runs/push_lane_second_final.rst``). The first pass
(``runs/fgp_array_first_final.rst``) had missed func setup by 313.6 ps and
left the clock tree 100 ps late on every branch.

Causes and fixes
----------------

- **Clock tree.** The tree builder padded every branch to a partition pin plus
  the mean of the view's slowest rising and falling paths, while the
  partition's port registers sit near the mean of its rising paths. The clock
  stage now hangs the partitions' ``clk`` pins on a trunk of BUFx16f
  repeaters along the spine (6 repeaters, 4 column taps), splits leaves into
  30 um squares (302 copies), removes the tree builder's delay buffers (32)
  and brings each gated branch, the free branch and each partition to the
  latest of them with BUFx4 chains (free branch at 869.5 ps against a target
  of 863.3 ps at SS). After the tree, SS setup was -8.6 ps and FF hold
  +0.8 ps.
- **Scan paths in func.** Chains now start on ``clk`` registers, the top's
  chains have no end latch, and the top holds the partitions' ``scan_out``
  pins low by case analysis outside shift. The scan misses of the first pass
  are gone.
- **Tile input.** The stream buffer's data registers load without regard to
  ``tile_in_tvalid``. The tile path still misses by 20.3 ps at SS.
- **Slew.** ``repair_design`` after the tree fixed the cloned gates' test
  pins, but 1,140 pins stay over 320 ps at SS, most of them ``scan_en``'s SE
  loads in the merge FIFOs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - place
     - 25,175 cells, WNS +144.5 ps (ideal clocks); four chains of 1,334 to
       1,335 flops, 9 lockup latches
   * - cts
     - SS setup -8.6 ps, hold +9.5 ps (SS) and +0.8 ps (FF)
   * - route, global
     - no overflow; before repair SS -209.8 ps and FF hold -44.3 ps, after it
       SS -81.8 ps (``scan_in`` into a spine register's SI) and FF hold
       -9.5 ps
   * - route, detailed
     - 0 violations after 29 minutes
   * - final (flow SDC)
     - SS setup -19.1 ps, FF hold -10.8 ps
   * - stream
     - 187 MB GDS with the partition's GDS in each of the eight places

Sign-off
--------

The whole run is in ``runs/fgp_array_second_signoff.txt``. Against the first pass:

.. list-table::
   :header-rows: 1

   * - Item
     - First pass
     - This pass
   * - func setup at SS
     - -313.6 ps
     - -20.3 ps (9 endpoints, ``tile_in_tdata`` into the stream buffer)
   * - hold at FF
     - -16.2 ps
     - -9.7 ps (71 endpoints, merge FIFO data)
   * - shift hold and output
     - -814.4 ps, scan_out -84.0 ps
     - ``scan_out[35]`` hold -454.0 ps at SS from ring registers
   * - clocks
     - TAP clock slew 122.7 ps, port skew open
     - pass
   * - electrical
     - 166 pins over the slew limit
     - 1,140 pins over (``scan_en`` loads)
   * - gatesim
     - assertion at the first edges
     - 22 of 22 runs pass

The ``scan_out[35]`` hold miss was hidden in the first run of this pass by a
shift-mode hold cut from ``ring_clk`` to ``clk`` that also took in the port,
which the ``constrained`` check failed. The cut now ends at ``clk``'s
registers, and the miss shows: the ring's clock reaches its registers about
450 ps before the core's mean arrival, which the port budget counts from.

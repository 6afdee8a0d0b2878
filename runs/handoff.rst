Handoff views
=============

``make handoff THREADS=1`` ran at commit 6a2b1f5 on the clean build of
57f7304, whose final databases both sign-off runs passed
(``runs/clean_signoff.rst``). It took 22 minutes 2 seconds and wrote 68
files of 569 MB into ``build/handoff/``, with ``build/handoff/manifest.csv``.
An earlier run of the same scripts at 6174e07 wrote the same files byte for
byte.

Files
-----

Each level has its own folder, ``build/handoff/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``LEVEL.gds``
     - GDS as streamed by the flow
     - copy of ``build/LEVEL/6_final.gds``
   * - ``LEVEL.lef``
     - abstract with pins, their layers and obstructions
     - partition: copy of its views stage; top: ``write_abstract_lef``
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model
     - partition: copies of its views stage; top: ``write_timing_model``,
       one kit corner a session
   * - ``LEVEL.v``
     - netlist without fill, tap and decap cells
     - copy of ``build/LEVEL/6_final.v``
   * - ``LEVEL_physical.v``, ``LEVEL_pg.v``
     - netlist with every cell, and the same with supply pins
     - ``write_verilog`` on the final database
   * - ``LEVEL.spef``
     - parasitics of the final database
     - copy of ``build/LEVEL/6_final.spef``
   * - ``sdc/LEVEL_MODE.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``mbist``
     - ``write_sdc`` after ``constraints/LEVEL.sdc``
   * - ``scan/LEVEL_chain_N.csv``, ``scan/chains.csv``
     - each chain from its ``scan_in`` port through its flops and lockup
       latches to its ``scan_out`` port, with the bit's polarity
     - traced in ``LEVEL.v``

The manifest gives every file's size, sha256, commit and run. It holds the
GDS, the final databases and the SDC sources to the hashes in the sign-off
reports (``build/signoff/LEVEL/report.json``, both PASS), and the
partition's LEF and Liberty to those in the top's report. ASAP7 has one set
of extraction rules, which serves the slow and the fast corner, so each
level has one SPEF. ``fakeram7_256x32`` has one typical Liberty, read at
every corner, so every Liberty view here, and every power figure of the
project, is an estimate for the SRAMs; the manifest marks the views.

The top's Liberty is written as the partition's are: the flow's constraints
with ``test_mode`` and ``scan_en`` free, no driving cells, one kit corner a
session, the partitions read through their views. The top's SDC sets a
driving cell on every input and has no switch for the views, so the script
voids ``set_driving_cell`` while it reads the SDC. The corners come out in
order (mean cell delay of the tables)::

   push_lane Liberty mean cell delay: SS 621.0 ps, TT 438.2 ps, FF 334.0 ps
   fgp_array Liberty mean cell delay: SS 1154.6 ps, TT 877.7 ps, FF 718.5 ps

Constraints
-----------

The SDC of each mode is sourced in OpenROAD on the final database and its
SPEF, with SS and FF loaded, so that every port budget counts from a register
near the mean clock arrival at both corners. ``write_sdc`` then gives the
helpers' results as plain ``-reference_pin`` options, and a ``set_units``
line states picoseconds and femtofarads. A fresh ``sta`` session reads each
file back on the handed-off netlist, SPEF and partition views with no helper
defined. It refuses any command that is not SDC's and any warning, and must
find the worst slack and the count of unconstrained endpoints of the writing
session.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Unconstrained
   * - ``push_lane``
     - func
     - 88.34 ps
     - 37.88 ps
     - 426.41 ps
     - 0.34 ps
     - 0
   * - ``push_lane``
     - shift
     - 764.56 ps
     - 37.88 ps
     - 873.73 ps
     - 16.78 ps
     - 8,760
   * - ``push_lane``
     - capture
     - 121.22 ps
     - 37.88 ps
     - 394.00 ps
     - 16.78 ps
     - 8,760
   * - ``push_lane``
     - mbist
     - 88.34 ps
     - 37.88 ps
     - 426.41 ps
     - 0.34 ps
     - 0
   * - ``fgp_array``
     - func
     - 10.31 ps
     - 21.05 ps
     - 232.83 ps
     - 3.33 ps
     - 0
   * - ``fgp_array``
     - shift
     - 339.90 ps
     - 40.05 ps
     - 469.51 ps
     - 3.33 ps
     - 8,472
   * - ``fgp_array``
     - capture
     - 6.09 ps
     - 40.05 ps
     - 281.92 ps
     - 3.33 ps
     - 8,469
   * - ``fgp_array``
     - mbist
     - 10.31 ps
     - 21.05 ps
     - 232.83 ps
     - 3.33 ps
     - 0

The target first runs the read-back on the committed SDC, which must fail::

   FAIL sdc push_lane func: constraints/push_lane.sdc line 4: set is not an SDC command

Scan chains
-----------

The chains are traced in the final netlist, from each ``scan_in`` port
through buffers and inverters to SI pins and lockup latches, and at the top
into each partition's chain and out of its ``scan_out`` pin. The trace must
equal the flow's ``scan_order.csv`` of each level and reach every scan flop::

   PASS scan push_lane: 4 chains traced in build/handoff/push_lane/push_lane.v, 4958 flops and 10 lockups, ...
   PASS scan fgp_array: 36 chains traced in build/handoff/fgp_array/fgp_array.v, 45002 flops and 89 lockups, ...

Every flop passes its bit on from QN, so a chain with an odd number of flops
inverts (``inverted_at_scan_out`` in ``chains.csv``).

The manifest step first runs without the top's FF view and must fail::

   FAIL manifest: fgp_array/fgp_array_FF.lib is missing or empty

Limits and what went unchecked
------------------------------

- Every file was written. None of the views was tried in a consuming flow:
  the top's LEF is checked for its macro, pins and obstructions and its
  Liberty for the corner order, and the netlists with physical cells were
  not read by any tool. The sign-off command's LVS on ASAP7 holds the GDS to
  the database and reads no netlist, so the power-aware netlist has had no
  LVS run.
- The Liberty views carry the flow's constraints, not one mode's. The SDC
  files, with the netlist and SPEF, give each mode.
- The read-back slacks are those of the flow's SPEF. Sign-off extracts its
  own and read setup +11.1 ps at the top over every mode, where this SPEF
  gives +6.09 ps in capture at SS.
- Sign-off picks each budget's reference register in one session a corner.
  Here one register serves both corners, so a budget may count from
  another register than sign-off's, one near the mean at both corners
  rather than at one. The two were not compared.
- The manifest names a copied file's run by the file's date and the
  sign-off report that judged it. In ``runs/runs.csv`` these are
  ``push_lane_clean`` and ``fgp_array_clean``.

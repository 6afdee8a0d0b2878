Handoff views
=============

``make handoff THREADS=4`` ran on the current build, the run record "Both
levels built again with the mended RTL", section "From the ECO round with
the SPEF read for each corner", whose final databases both sign-off runs
passed. The checkout was commit c1f7e4e with the handoff scripts and
Makefile of the commit that adds this text in its working tree, so the
manifest names the commit "with uncommitted changes". It took 32 minutes
and wrote 84 files of 566 MB into ``build/handoff/``, with
``build/handoff/manifest.csv``.

Two earlier runs on this build used earlier scripts and were not kept:

- One SDC a mode, written with SS and FF loaded and the SPEF read once, so
  that FF was timed without the wires (the fault that commit 7d1668a mended
  in the flow). The read-back gave the partition's func hold at FF as
  +0.34 ps, where sign-off reads +4.07 ps.
- The same with the SPEF read for each corner: FF hold then equalled
  sign-off's (partition +4.07 ps, top +4.75 ps), but the top's capture
  setup at SS read -0.99 ps on ``tile_in_tdata[20]``. One reference
  register served both corners and lay 63 ps after the SS mean clock
  arrival (855.8 ps against 792.9 ps), so the input budget counted from
  too late an edge.

The scripts now write one SDC for each mode at each kit corner, one corner a
session, as sign-off times them.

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
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``mbist`` at SS,
       TT and FF
     - ``write_sdc`` after ``constraints/LEVEL.sdc``, one corner a session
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
   fgp_array Liberty mean cell delay: SS 1441.1 ps, TT 1100.0 ps, FF 909.4 ps

Constraints
-----------

The SDC of each mode is sourced in OpenROAD on the final database and its
SPEF, with one kit corner loaded, so that every port budget counts from a
register near the mean clock arrival at that corner. ``write_sdc`` then gives
the helpers' results as plain ``-reference_pin`` options, and a
``set_units`` line states picoseconds and femtofarads. A fresh ``sta``
session reads each file back on the handed-off netlist, SPEF and partition
views of that corner with no helper defined. It refuses any command that is
not SDC's and any warning, and must find the worst slack and the count of
unconstrained endpoints of the writing session. The last column gives the
sign-off runs' worst setup and hold of the mode and corner
(``runs/corner_spef_push_lane_signoff.txt``,
``runs/corner_spef_fgp_array_release_signoff.txt``, ``report.json``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Unconstrained
     - Sign-off setup, hold (ps)
   * - ``push_lane``
     - func
     - SS
     - 88.34
     - 38.24
     - 0
     - 88.34, 38.24
   * - ``push_lane``
     - func
     - TT
     - 339.91
     - 25.29
     - 0
     - 339.91, 25.29
   * - ``push_lane``
     - func
     - FF
     - 421.40
     - 4.07
     - 0
     - 421.40, 4.07
   * - ``push_lane``
     - shift
     - SS
     - 765.21
     - 38.24
     - 8,760
     - 749.35, 38.24
   * - ``push_lane``
     - shift
     - TT
     - 831.76
     - 25.29
     - 8,760
     - 807.48, 25.29
   * - ``push_lane``
     - shift
     - FF
     - 870.23
     - 18.79
     - 8,760
     - 840.86, 4.07
   * - ``push_lane``
     - capture
     - SS
     - 121.22
     - 38.24
     - 8,760
     - 88.34, 38.24
   * - ``push_lane``
     - capture
     - TT
     - 316.11
     - 25.29
     - 8,760
     - 339.91, 25.29
   * - ``push_lane``
     - capture
     - FF
     - 392.03
     - 18.79
     - 8,760
     - 421.40, 4.07
   * - ``push_lane``
     - mbist
     - SS
     - 88.34
     - 38.24
     - 0
     - 88.34, 38.24
   * - ``push_lane``
     - mbist
     - TT
     - 339.91
     - 25.29
     - 0
     - 339.91, 25.29
   * - ``push_lane``
     - mbist
     - FF
     - 421.40
     - 4.07
     - 0
     - 421.40, 4.07
   * - ``fgp_array``
     - func
     - SS
     - 10.18
     - 31.55
     - 0
     - 10.18, 31.55
   * - ``fgp_array``
     - func
     - TT
     - 163.39
     - 20.13
     - 0
     - 163.39, 20.13
   * - ``fgp_array``
     - func
     - FF
     - 239.67
     - 4.75
     - 0
     - 239.67, 4.75
   * - ``fgp_array``
     - shift
     - SS
     - 342.65
     - 40.66
     - 8,472
     - 342.65, 31.55
   * - ``fgp_array``
     - shift
     - TT
     - 421.15
     - 23.85
     - 8,472
     - 421.15, 20.13
   * - ``fgp_array``
     - shift
     - FF
     - 466.71
     - 6.14
     - 8,472
     - 466.71, 4.75
   * - ``fgp_array``
     - capture
     - SS
     - 0.76
     - 40.66
     - 8,469
     - 10.18, 31.55
   * - ``fgp_array``
     - capture
     - TT
     - 173.78
     - 23.85
     - 8,469
     - 163.39, 20.13
   * - ``fgp_array``
     - capture
     - FF
     - 266.99
     - 6.14
     - 8,469
     - 239.77, 4.75
   * - ``fgp_array``
     - mbist
     - SS
     - 10.18
     - 31.55
     - 0
     - 10.18, 31.55
   * - ``fgp_array``
     - mbist
     - TT
     - 163.39
     - 20.13
     - 0
     - 163.39, 20.13
   * - ``fgp_array``
     - mbist
     - FF
     - 239.67
     - 4.75
     - 0
     - 239.67, 4.75

In func and MBIST every figure equals sign-off's. In shift and capture
several differ, and the cause was not traced: at the partition the shift
setup at SS (+765.21 against +749.35 ps), the capture setup (+121.22
against +88.34 ps at SS) and both modes' hold at FF (+18.79 against
+4.07 ps); at the top the two modes' hold at SS and TT, and the capture
setup. The top's capture setup at SS is +0.76 ps on ``tile_in_tdata[20]``
to ``u_tile_buffer.out_data[20]``, where sign-off reads +10.18 ps on the
same path and the flat timing run +0.8 ps. In capture at SS, 8,469 of the
top's endpoints are unconstrained in the read-back: 4,489 SI pins, which
``scan_en`` at 0 cuts off, 1,511 partition pins, 129 ports and 2,340 D pins
of registers that have a clock. An sta probe on the handed-off files
counted them; why the D pins have no constrained path, and whether sign-off
times them, was not traced.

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
- The read-back slacks are those of the flow's SPEF, which gives the same
  func and MBIST slacks as sign-off's own extraction at every corner.
- The top's capture file at SS reads setup +0.76 ps against sign-off's
  +10.18 ps (above); its budgets may count from another reference register
  than sign-off's.
- The manifest names a copied file's run by the file's date and the
  sign-off report that judged it. In ``runs/runs.csv`` these are
  ``push_lane_corner_spef`` and ``fgp_array_corner_spef``.

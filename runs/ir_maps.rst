Static IR maps
==============

The pictures show the static IR drop of each level and supply net at 1.25
times the larger of the push and the shift load, from ``scripts/ir_scaled.tcl``
on the final databases of the clean build of 57f7304 (the same databases as
``runs/clean_signoff.rst``). ``make ir-maps`` runs that script on the
partition and then on the top, with its files in a folder of its own, and
draws one picture a level and net with ``scripts/ir_map.py --rail``. The
figures below come from ``make ir-maps THREADS=1`` at commit 6174e07, which
took 13 minutes 23 seconds (partition 8, top 5). The workload activity table
of that build was taken as it stood (``make -o``), since the RTL is frozen.

Each picture is the die seen from above, north up, with the drop at every
cell supply pin on a colour scale from blue (no drop) through green and
yellow to red (the worst drop of either net of that level). An SRAM or a
partition is filled with the drop at its own pins. The bar beneath runs over
the same scale.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop
     - Share of 0.7 V
     - Colour scale
     - Picture
   * - ``push_lane``
     - VDD
     - 4.86 mV
     - 0.69%
     - 0 to 4.86 mV
     - ``runs/ir_map_push_lane_VDD.png``
   * - ``push_lane``
     - VSS
     - 4.25 mV
     - 0.61%
     - 0 to 4.86 mV
     - ``runs/ir_map_push_lane_VSS.png``
   * - ``fgp_array``
     - VDD
     - 5.25 mV
     - 0.75%
     - 0 to 5.35 mV
     - ``runs/ir_map_fgp_array_VDD.png``
   * - ``fgp_array``
     - VSS
     - 5.35 mV
     - 0.76%
     - 0 to 5.35 mV
     - ``runs/ir_map_fgp_array_VSS.png``

The push load is the larger at both levels. The partition draws 41.85 mW:
29.85 mW of standard cells (push 23.88 mW, shift 4.92 mW, times 1.25) and
eight SRAMs at 1.5 mW. The top draws 348.29 mW: 13.47 mW of its own cells
and the eight partitions at 41.85 mW each, spread over 10,368 load points on
their M6 pins, fed from 90 bumps. The top's drop adds to the partition's, to
1.44% on VDD and 1.37% on VSS, within the 3% limit::

   PASS ir_scaled push_lane: push load x 1.25: 29.851 mW of standard cells (push 23.880, shift 4.920), 41.852 mW in all with 8 SRAMs at 1.5 mW; VDD 4.86 mV = 0.694% at this level, ...
   PASS ir_scaled fgp_array: push load x 1.25: 13.471 mW of standard cells (push 10.777, shift 4.014), 348.289 mW in all with 0 SRAMs at 1.5 mW and 8 partitions at 41.852 mW; VDD 5.25 mV = 0.750% at this level, about 0.641% at the unscaled load (share 1.8%, within), 1.444% with the partition's; VSS 5.35 mV = 0.764% at this level, ...

The one-thread run repeats the drops of the recorded ``make ir-check`` on
the same databases to the 10 uV.

Estimates and limits
--------------------

- The cells' power is the kit's typical Liberty at the workload's
  activities. ``fakeram7_256x32`` ships one typical Liberty whose power is all
  that is known of the SRAM, and the IR load takes a fixed 1.5 mW for each
  SRAM (the sign-off configuration's figure) in its place. The SRAM share,
  12 mW of the partition's 41.85 mW, is therefore an estimate, and so are the
  drops.
- The drop is static, at the typical corner. Dynamic drop was not run.
- A partition at the top is drawn in one colour, the worst drop at its load
  points. Its own drop is in the partition's pictures and adds to it.
- The pictures carry no text. The scale of each is in the table above.

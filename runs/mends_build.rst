Both levels built again with the mended RTL
===========================================

The RTL changed in four places (commits 5b813ee and b2c97de): the
partition's credit window at 2 or 3 lanes, the closed intake at mask 0, one
order for an MBIST start against a change that sets the enable, and the
asynchronous TAP reset. Both levels were therefore built again, from an empty
build folder, with the flow of commit 604862c (the top's ECO round without
buffer removal), on 12 threads. The sign-off configuration of the top no
longer declares ``clk`` and ``ring_clk`` related (``runs/ring_crossings.rst``).

Partition
---------

At 4 lanes the credit window's change folds away, so the partition's
netlist and layout figures equal those of the earlier build. ``make final
views BLOCK=push_lane THREADS=12`` took 48 minutes from synthesis to the
three views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier build (``runs/views_slew_build.rst``)
     - This build
   * - cells after synthesis
     - 46,114
     - 46,114
   * - flow final, SS setup and FF hold
     - +88.3 ps, +0.3 ps
     - +88.3 ps, +0.3 ps
   * - sign-off setup, hold, power
     - +88.3 ps, +4.1 ps, 33.744 mW
     - +88.3 ps, +4.1 ps, 33.744 mW

The partition's sign-off on this build, with the bench and RTL of commit
b2c97de, gave ``SIGNOFF PASS push_lane: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with ``record`` 18 of 18
(``runs/mends_push_lane_signoff.txt``, 47 minutes at ``-j 3`` beside the
top's flow).

Top
---

The top's synthesis gives 3,309.7 um2 of cells (1,594.5 um2 of them
sequential). Its stages so far, against the build with the views' pin slew
limit (``runs/views_slew_build.rst``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Views build
     - This build
   * - CTS
     - SS setup, TNS
     - -44.4 ps, -435.8 ps
     - -37.6 ps, -165.1 ps
   * - route (extracted)
     - SS setup, TNS
     - -49.0 ps, -83.1 ps
     - -52.1 ps, -176.6 ps
   * - route (extracted)
     - FF hold, TNS
     - -43.5 ps, -82.2 ps
     - -10.7 ps, -10.7 ps
   * - route
     - slew violations after global route
     - 41
     - 47
   * - route
     - detailed route violations, wall time
     - 0, about 2 hours
     - 0, 64 minutes

Floorplan, place and CTS took 19 minutes together. The ECO round, patch,
trim and final stages and the top's sign-off follow.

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

The partition's sign-off passed on this build twice, at ``-j 3`` beside the
top's flow: first with the benches of commit b2c97de, then with the benches
that test the mends (commit ebcd4de, ``runs/mends_push_lane_signoff.txt``).
Both gave ``SIGNOFF PASS push_lane: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with ``record`` 18 of 18. The second
reads 9,703 MBIST cycles in the bench, one fewer than the first.

Top
---

The top's synthesis gives 3,309.7 um2 of cells (1,594.5 um2 of them
sequential). Against the build with the views' pin slew limit
(``runs/views_slew_build.rst``):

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
   * - ECO round
     - new or resized cells; DRC after
     - 583; 0
     - 600 (7 Vt swaps for setup, 232 hold buffers, 1 clock buffer); 0
   * - after the ECO round
     - SS setup, FF hold
     - -29.1 ps, +3.6 ps
     - +12.8 ps, +5.5 ps
   * - patch
     - repeaters on long nets, slew buffers, hold buffers; DRC after
     - not finished
     - 6 on 10 nets, 4, 26; 0
   * - trim
     - clock buffers swapped for the balance; SS setup, FF hold
     - not run
     - 15; +23.9 ps, +3.0 ps
   * - final (extracted)
     - SS setup, FF hold
     - not run
     - +21.9 ps, +3.0 ps

The patch stage found two nets that it could not cut into repeaters
(``wire12719/A`` and ``wire6685/A``, about 380 um of path each) and moved two
guides along the edge strips to M6. The trim stage's balance left one
``tck`` register beyond its group, ``u_tap.tdo``, whose flop now has the
asynchronous clear of the TAP mend and is clocked on the falling edge.

Wall times on 12 threads: floorplan 3, place 10, CTS 8, route 61, ECO 36,
patch 38, trim 7, final and GDS 3 minutes, 2 hours 46 minutes from the
floorplan. The route stage took about half the views build's 2 hours; we
did not trace why.

.. image:: fgp_array_final.png

The top's sign-off and the own checks on this build follow.

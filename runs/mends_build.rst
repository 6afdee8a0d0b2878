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

Sign-off and own checks
-----------------------

With the partition's run done, the top's sign-off ran by hand from commit
ebcd4de beside the own checks, with the commands of ``make signoff``
(``signoff run -j 11``, ``make -k -j 2 own-checks OWN_THREADS=2``), so
that the partition's run was not repeated. It gave ``SIGNOFF FAIL
fgp_array (not signed off): 28 passed; failed: electrical, record``
(``runs/mends_fgp_array_signoff.txt``, 56 minutes)::

   fail slew/func/SS: 1 pins over; worst wire6798/A 0.3201 ns (at most 0.32)
   fail slew/func/FF: 14 pins over; worst _23988_/A 0.327 ns (at most 0.32), ...
   fail excepted_endpoints: 1517, recorded as 1437 (within 0.02)
   fail wire_length_um: 4.0406e+05, recorded as 4.5313e+05 (within 9.06e+03)

Every other check passed, crossings with the ring judged
(``runs/ring_crossings.rst``), bench, gatesim, coverage and mutants on the
benches that test the mends, ``levels`` against the partition's run, and
setup +21.3 ps and hold +4.3 ps in every mode. The ``record`` misses are
the new layout's figures, which only a run with ``--record`` writes.

The 14 pins at FF are loads of one net of 86 loads (``net5718``, driven by
``place5718``, a BUFx10 of LVT). The flow reads them at 314.4 ps at SS and
285.7 ps at FF; sign-off reads them under the limit at SS and at up to
327.0 ps at FF. Sign-off extracts the same SPEF as the flow (the net's
total capacitance is equal in both) and reads the same cell libraries. An
OpenROAD session with the FF libraries alone, sign-off's database, SPEF and
SDC reads 326.96 ps at ``_23988_/A``, as sign-off does, while the flow's
sessions, which load SS and FF together and read the SPEF once without
``-corner``, time FF without the extracted wires. The same flow session with
``read_spef -corner ss`` and ``read_spef -corner ff`` reads 314.41 ps at SS
and 326.96 ps at FF at that pin, and 320.06 and 318.96 ps at
``wire6798/A``, equal to sign-off. The ECO, patch, trim and
final stages all read it so, so the flow has judged slew and hold at FF on
that basis. From commit 7d1668a each corner reads the SPEF; the final stage
run alone with it on a copy of this build reads FF hold +4.3 ps, as
sign-off does. The ECO and later stages have not run with it. A trial on a
copy of the build added a slew pass to the trim stage (drivers of nets over
300 ps to a faster flavor of the same footprint, or SLVT loads to LVT where
the driver is SLVT already): it swapped ``place5718`` to SLVT and
``wire6798`` to LVT, and sign-off's ``electrical`` then read 0 pins over at
SS and 12 at FF, worst 324.4 ps. It does not close the item, so the flow
keeps its trim as it was. Both misses stood in ``signoff/pending`` until the stages ran again
(section "From the ECO round with the SPEF read for each corner").

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``reset-xcheck``, ``reset-xcheck-netlist``
     - pass; by hand also the top netlist with ``tck`` stopped and
       ``trst_n`` held low, 5 of 5 outputs known
   * - ``scan-shift``
     - pass, all 36 chains on the final netlists
   * - ``mbist-netlist``
     - pass, 5,920 cycles, no fail flag; the planted stuck bit flagged
   * - ``flat-timing``
     - pass: setup +11.3 ps (capture, SS), hold +4.3 ps (func, FF)
       (``runs/flat_timing_mends.txt``)
   * - ``port-skew``
     - fail: 38 registers at SS (worst +132.1 ps) and 37 at FF (worst
       +109.6 ps) beyond 62.5 ps (``runs/port_skew_mends_SS.txt``,
       ``runs/port_skew_mends_FF.txt``)
   * - ``utilization-check``, ``slvt-check``
     - pass: partition 53.0%, top 84.7%; SLVT 8.1%, 5.2% and 7.9% of cells
   * - ``idle-power-check``
     - pass: partition 2.6%, array 4.0% of push; the top's own cells 30.3%,
       reported and not judged
   * - ``ir-check``
     - pass: 1.443% on VDD and 1.420% on VSS at 1.25 times the load, both
       levels

From the ECO round with the SPEF read for each corner
-----------------------------------------------------

The flow of commit 6a33791 reads the SPEF for each loaded corner in the
ECO, patch, trim and final stages. On the build above, ``make final views
BLOCK=push_lane THREADS=12`` and then ``make final BLOCK=fgp_array
THREADS=12`` ran those stages again; the synthesis, floorplan, placement,
tree and route databases were kept.

The partition has no ECO, patch or trim round, so its database passed
through, and its three views came out byte for byte as before: the top's
floorplan stage, which hashes them among its inputs, did not run again. The
partition took 7 minutes.

At the top, each stage read FF with the extracted wires for the first time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - SPEF read once (above)
     - SPEF for each corner
   * - ECO round, its input
     - SS setup, FF hold
     - +7.0 ps, -30.7 ps
     - +8.3 ps, -34.5 ps
   * - ECO round
     - new or resized cells; hold buffers; DRC after
     - 600; 232; 0
     - 296 (6 Vt swaps for setup, 1 clock buffer upsized); 56; 0
   * - after the ECO round
     - SS setup, FF hold
     - +12.8 ps, +5.5 ps
     - +1.2 ps, -12.6 ps
   * - patch
     - repeaters on long nets, slew buffers, hold buffers; DRC after
     - 6 on 10 nets, 4, 26; 0
     - 3 on 9 nets, 6, 12; 0
   * - trim
     - clock buffers swapped for the balance; SS setup, FF hold
     - 15; +23.9 ps, +3.0 ps
     - 21; +15.6 ps, +4.7 ps
   * - final (extracted)
     - SS setup, FF hold
     - +21.9 ps, +3.0 ps
     - +10.5 ps, +4.7 ps

The ECO round now sees the FF wires, so it found fewer hold misses to
repair (56 buffers against 232), and the patch stage mended the 12 that
rerouting left. The patch stage again found no repeaters for
``wire12719/A`` and ``wire6685/A`` and moved two guides along the edge
strips to M6. Setup at SS lost 11 ps against the earlier final. Wall times
on 12 threads: ECO 36, patch 38, trim 7, final and GDS 2 minutes.

.. image:: fgp_array_final.png

Sign-off
~~~~~~~~

The partition ran first, at ``-j 3`` beside the top's flow and with the
release bars (``signoff run --release``): ``SIGNOFF PASS push_lane: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, record
18 of 18, setup +88.3 ps, hold +4.1 ps, 33.744 mW
(``runs/corner_spef_push_lane_signoff.txt``). A first call with
``--release --record`` together was refused, since a release compares the
figures with the record.

The top's run wrote its figures with ``--record``, at ``-j 11`` beside
the own checks, from commit 6a33791 with the top's ``electrical`` and
``record`` rows taken out of ``signoff/pending`` (committed as c1f7e4e):
``SIGNOFF PASS fgp_array: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record`` in 46 minutes
(``runs/corner_spef_fgp_array_signoff.txt``). ``electrical`` passes every
mode and corner: the worst slew is 298.6 ps at SS
(``u_particle_spine.stages[35]$_DFF_P_/D``) and 270.6 ps at FF
(``place4701/A``), against 320 ps. Setup is +10.2 ps and hold +4.7 ps in
every mode, the clock-pin slew at TT 45.0 ps, and the power 277.25 mW.
``record`` is not applicable in a run that writes it. A second run of the
top, with the release bars (``signoff run -j 10 --release``) from commit
c1f7e4e, compared the figures with that record: ``SIGNOFF PASS fgp_array:
30 passed; not applicable: frozen, antenna, rebuilt, faults``, record 19 of
19, in 57 minutes (``runs/corner_spef_fgp_array_release_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``reset-xcheck``, ``reset-xcheck-netlist``
     - pass, with the top netlist with ``tck`` stopped and ``trst_n`` held
       low among them
   * - ``scan-shift``
     - pass, all 36 chains on the final netlists
   * - ``mbist-netlist``
     - pass, no fail flag; the planted stuck bit flagged
   * - ``flat-timing``
     - pass: setup +0.8 ps (capture, SS), hold +4.3 ps (func and MBIST,
       FF) (``runs/flat_timing_corner_spef.txt``)
   * - ``port-skew``
     - fail: 17 of 8,772 registers at SS (worst +145.0 ps) and 15 of 8,776
       at FF (worst +116.5 ps) beyond 62.5 ps, both ``free_capture[7]``
       beside ``u_lane_7`` (``runs/port_skew_corner_spef_SS.txt``,
       ``runs/port_skew_corner_spef_FF.txt``)
   * - ``utilization-check``, ``slvt-check``
     - pass: partition 53.0%, top 84.7%; SLVT 8.1%, 5.2% and 7.9% of cells
   * - ``idle-power-check``
     - pass: partition 2.6%, array 4.0% of push; the top's own cells 30.2%,
       reported and not judged
   * - ``ir-check``
     - pass: 1.444% on VDD and 1.373% on VSS at 1.25 times the load, both
       levels

Flat timing's capture setup at SS is the thinnest margin of the build:
+0.8 ps flat, against +5.4 ps for the top alone and +10.2 ps in the top's
sign-off, which times the partitions by their views.

``scripts/wrck_slew.tcl``, one corner a session on the top's final
database and SPEF, reads the partitions' ``wrck`` pins, which sign-off's
clock-pin slew does not judge, at 63.1 to 124.1 ps at SS, 45.4 to 122.1 ps
at TT and 36.9 to 122.3 ps at FF. ``u_lane_3`` and ``u_lane_7`` read the
two highest at every corner. On the partition's database, which has no
instance with a ``wrck`` pin, the script fails, as it must.

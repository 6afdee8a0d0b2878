Top with the clock balance across the levels
============================================

This build repeats the seventh pass up to its patch database and then runs
the trim stage with the clock balance across the levels
(``flow/lib/balance.tcl``) and the final stage again, on 12 threads. The
partition is the seventh pass's, byte for byte (its trim, final and views
stages ran again, since they share ``flow/lib/trim.tcl``, and wrote the
same netlist, DEF, GDS and Liberty views). The views stage now also writes
the mean clock arrival at the partition's port registers
(``build/push_lane/views/push_lane_CORNER.clock``):

::

   clk 261 425.1 373.4
   wrck 7 119.4 102.0

Trim
----

The stage runs a hold pass, the balance, and a second hold pass. The balance
chose its shifts on the registers of each partition's group at SS and FF:

::

   balance clk: top shift of 28 ps left out, setup 6.8 ps and hold 3.3 ps
   balance clk: without a top shift the plan leaves 67 registers beyond, partition shifts u_lane_0 3 u_lane_1 0 u_lane_2 0 u_lane_3 0 u_lane_4 22 u_lane_5 0 u_lane_6 -5 u_lane_7 0
   balance clk: u_lane_4 from 467.1 to 490.9 ps, setup 10.3 ps, hold 3.3 ps
   balance clk: 27 leaf swaps, 38 registers beyond after them
   trim: 30 clock buffers swapped for the balance; after, SS setup 11.4 ps, FF hold 3.3 ps

The figure of 38 counts registers beyond the limit less the margins (54.5 ps
for the top's, 50.5 ps for the partitions') at both corners, on the trim's
own extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass
     - This build
   * - Flow final, SS setup (running worst)
     - +10.3 ps
     - +21.6 ps
   * - Flow final, FF hold
     - +3.3 ps
     - +3.3 ps
   * - Registers beyond the cross-level rule, SS
     - 27 of 8,774
     - 24 of 8,778
   * - Registers beyond the cross-level rule, FF
     - 137 of 8,776
     - 34 of 8,776

The own check's summaries are ``runs/port_skew_SS.txt`` and
``runs/port_skew_FF.txt`` (this build) and ``runs/port_skew_SS_seventh.txt``
and ``runs/port_skew_FF_seventh.txt`` (the seventh pass read by the same
script). The three attempts and what limits the rule are in
``runs/port_skew_attempts.rst``.

A build from an empty folder
----------------------------

This build started from a copy of the seventh pass's folder, where the
partition's clock arrival files already stood. A top started from an empty
folder at commit 170e658 stopped at once:

::

   make: *** No rule to make target 'build/fgp_array/stamps/trim.sha', needed by ...

The trim stage's inputs name those files, and the top's Makefile had no
rule for them. They are now made with the partition's views (commit
ca8a960), and such a build runs past that point. It has not yet run to the
end.

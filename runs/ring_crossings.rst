Ring crossings judged
=====================

The top's sign-off configuration had declared ``clk`` and ``ring_clk``
related, so the crossing check took them as clocks of a fixed phase and left
every path between them to timing. The requirements make the ring clock
asynchronous to the core, so we removed the declaration. The ring link's
``[[crossing]]`` entries (the request, acknowledge and ready synchronizers,
and the held command and read data) now judge those paths.

We ran the check alone on the top's floorplan database of the current build
(commit b2c97de, ``2_floorplan.odb``), from a scratch copy of the
configuration that differs from the committed one only in ``files.odb``::

   signoff run -j 2 crossings_fp.toml --only crossings --out crossings_fp
   PASS  crossings    13 of 13 items passed, 89 s

Every crossing between ``clk`` and ``ring_clk`` matched an entry. In each of
func, capture and mbist there are 61:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bits
     - Scheme
   * - ``u_ring.core_request``
     - ``u_registers.u_ring_request_sync``
     - 1
     - synchroniser
   * - ``u_registers.ring_acknowledge``, ``u_registers.ring_ready``
     - ``u_ring.u_acknowledge_sync``, ``u_ring.u_core_ready_sync``
     - 2
     - synchroniser
   * - ``u_ring.core_address``, ``core_write``, ``core_write_data``
     - ``u_registers.access_*``
     - 17
     - qualified
   * - ``u_ring.core_enable``, ``core_mask``
     - ``u_registers.copy_enable``, ``copy_mask``
     - 9
     - qualified
   * - ``u_registers.ring_read_data``
     - ``u_ring.response_value``
     - 32
     - qualified

The floorplan database holds the scan flops but not the stitched chains, and
shift is not searched.

Final netlist
-------------

The top's sign-off run on the final database of the same build (commit
ebcd4de, ``runs/mends_fgp_array_signoff.txt``) gave::

   PASS  crossings    13 of 13 items passed, 760 s

with the same 61 crossings between ``clk`` and ``ring_clk`` in each of func,
capture and mbist, 3 of them through the synchronizer entries and 58 through
the held-data entries, out of 157 crossings in func and mbist and 264 in
capture.

Sector-blanking ECO before the release top
==========================================

Cause
-----

Release 1.1 adds SECTOR_BLANK as an ECO on release 1.0's final top. The top of 5d15c94 was being rebuilt into an
empty build folder while the ECO was written, and it did not reach its final stage in this work. We therefore tried
the ECO script on the databases that did exist: the release top's tree-stage database ``4_cts.odb``, a second build
of the top whose partition views came from the partition's tree stage, and a small routed block built from the delta
module alone. None of these is the ECO's real start, and no figure here is a sign-off figure.

What ran
--------

.. code-block:: text

   ECO: 268 cells added from the delta netlist, 26 of them flops.
   ECO: new cells placed, at most 7.3 um from their ideal places.
   ECO: 26 new flops in the chain from scan_in[17].
   ECO: global route setup at slow: new and touched endpoints 44.9 ps (u_spoke_intake.compare_blanked/D)

.. list-table::
   :header-rows: 1

   * - start
     - what ran
     - result
   * - release top, ``4_cts.odb``
     - ECO through global routing and hold mending, 4 threads
     - 268 cells and 1 delay cell, 411 nets with changed pins, 62 s. Setup +44.9 ps at slow and hold +15.3 ps at
       fast on the new and touched endpoints, at global route
   * - the same, after the ECO
     - ``signoff run --only equiv`` against a synthesis of the patched RTL
     - PASS, 5,208 of 5,208 registers, 70 outputs, 610 macro inputs
   * - release top, ``4_cts.odb``, without the ECO
     - the same check
     - FAIL on exactly the 34 registers whose next state changes and the 26 new ones
   * - second top build, routed
     - ECO, then ``scripts/scan_shift.py`` on its netlist
     - 273 cells, 416 nets with changed pins, SCAN SHIFT PASS on all 21 chains, chain 17 from 1,273 to 1,299 flops
   * - small routed block of the delta module
     - the whole ECO with detailed routing, extraction, refill, finish and GDS
     - 0 router violations, 282 fillers removed and 132 added, 9 min

The worst setup path at global route after the ECO ends on the new compare flop, and it is also the worst path of
the whole design at that stage. The compare starts at the pin register of the spoke input and ends at a register,
as planned, and its margin is wide.

Not checked
-----------

- The ECO has not run on release 1.0's final top, so detailed routing at the top's size, the retry on a pin without
  access, refill, the GDS merge, the real count of nets routed again and every sign-off check of the ECO level are
  unchecked.
- Slew on the new nets was not judged (design review ECO1). The script times endpoints but does not run design
  repair on the new nets.
- The new flops are kept off gated leaves, but not off the leaves of the port registers (design review ECO2), so the
  port skew after the ECO is unknown.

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
   * - release top, ``4_cts.odb``, first script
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

The worst setup path at global route after the first trials ended on the new compare flop, and it was also the
worst path of the whole design at that stage. The slew report of the same database showed why:

.. code-block:: text

   sector_blank_103/A2                   320.00  462.26 -142.26 (VIOLATED)
   sector_blank_143/B                    320.00  461.53 -141.53 (VIOLATED)

All 88 misses were on nets of the intake's pin registers (``u_spoke_intake.in_data``), whose SDFHx1 now drove the
compare logic as well as its own loads. The new cells sit at the mean place of what they join, which pulls them
toward the register file and the bridge. Design repair could not buffer those nets, since their other loads are
start cells that it may not touch (RSZ-3006). Each start net that feeds new cells now gets a BUFx2 beside its driver
for the new loads, and design repair then runs with every start cell and net held by dont_touch (design review
ECO1). The same script also leaves the 17 leaves of the spoke and raster port registers out of the clock hookup
(ECO2).

.. list-table:: Release top's tree stage, at global route, 4 threads
   :header-rows: 1

   * - figure
     - without the tap buffers
     - with them
   * - cells added
     - 269
     - 376
   * - nets with changed pins
     - 411
     - 518
   * - slew misses
     - 88
     - 0
   * - setup at slow, new and touched endpoints
     - +44.9 ps
     - +108.5 ps
   * - hold at fast, new and touched endpoints, after mending
     - +18.8 ps
     - +18.8 ps
   * - ECO time to the end of global routing
     - 62 s
     - 65 s
   * - equiv against the patched RTL
     - PASS
     - PASS

The goals of the ECO level follow this estimate: 376 logic cells with a few more delay cells, about 300 fillers in the
gaps beside them, and about 520 nets whose pins change with up to 300 neighbours that the router moves.

Not checked
-----------

- The ECO has not run on release 1.0's final top, so detailed routing at the top's size, the retry on a pin without
  access, refill, the GDS merge, the real count of nets routed again and every sign-off check of the ECO level are
  unchecked.
- Scan shift ran on the script before the tap buffers and was not run again. Equivalence was run again on the
  tree stage with the tap buffers and passed (5,208 of 5,208 registers' next states).
- The port skew after the ECO is unknown until the ECO level's sign-off runs.

Partition placement and the outline for 52% utilization
=======================================================

The first placement of the partition met setup with ideal clocks but read 60.3% utilization against the
specification's 52%. The outline had been sized from the synthesized area, and scan flops, taps and repair buffers
come on top of it. We resized the core for the final layout and placed again.

Cause
-----

* Every flop is swapped for SDFHx1 after the floorplan, which adds about 0.07 um2 a flop, about 6 points at 6,370
  flops.
* Taps add about 1 point, and placement repair another point or two.
* The RTL then grew by a two-entry queue per bank and two-pixel operations (commit 5306931), about 12% more area.

Fix
---

The core became 105.84 x 159.30 um (commit 8d07356), sized for about 5,850 um2 of final standard cells at 52% of the
area that the eight banks leave. The eight scaling units per bank (commit 75f5712) then raised the synthesized
standard-cell area from 4,813 to 5,806 um2, and the core is now 113.40 x 170.10 um (commit 47ba172). The bank rows
stay flush with the east edge in the order MY, R0, MY, R0 with 8 um channels. The floorplan check now accepts a placed
database from 47% to 55%, since the clock tree and hold repair still add about 3 points.

.. code-block:: text

   Placed timing, func mode: worst max slack at slow -23.1 ps
   Placed timing, func mode: worst min slack at fast -10.5 ps
   Placed timing, shift mode: worst max slack at slow 3662.5 ps
   utilization 48.3% (6609 um2 of cells in 13671 um2 of free core)
   SLVT cells: 73 of 49073 instances (a count of the placed DEF's components)
   chain scan_in[0] to scan_out[0]: 1890 flops
   check_floorplan: passed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (46fce7b)
     - resized (8d07356)
     - wider banks (47ba172)
   * - core
     - 95.58 x 144.18 um
     - 105.84 x 159.30 um
     - 113.40 x 170.10 um
   * - synthesized cells
     - 32,750
     - 37,468
     - 45,909
   * - utilization at placement
     - 60.3%
     - 49.3%
     - 48.3%
   * - setup WNS at SS, func
     - +8.4 ps
     - -3.8 ps
     - -23.1 ps
   * - hold WNS at FF before hold repair
     - -10.9 ps
     - -10.6 ps
     - -10.5 ps
   * - scan flops in four chains
     - 6,370
     - 7,194
     - 7,562

The CI run of commit 319dd8a, on the RTL after the part-select rewrite of the bank's merge stage (see the mutant
record), placed at -2.2 ps of setup slack (TNS -2.2 ps), 48.5% utilization and 45,922 synthesized cells.

All placements use ideal clocks, placement parasitics, 5% OCV, 10% on the bank SRAM's typical-only view and 30 ps of
setup uncertainty. At 8d07356 the worst setup paths ran from a bank's D stage into its factor registers (18 logic
levels). At 47ba172 they run from the update input's address registers through the bank queue room to the lane
buffers' credit counts (22 to 26 levels), the loop from a bank's grant back to the lane pop. The hold misses are the
SRAM's 50 ps input hold, which hold repair after the tree will fix.

Trial of the clock tree
-----------------------

We ran the flow's clock tree and its repair once on the placement of 8d07356, to see what the next stage meets. The
tree built without error, but two things stopped the run, and we ended it while hold repair was still cycling.

.. code-block:: text

   0* | ... | -280.326 | -2602.2 | -160774.2 | 5820 | g_bank\[6\].u_bank.u_clock_gate.u_icg/ENA
   final | ... | -155.077 | -1442.0 | -105767.8 | 4409 | g_bank\[2\].u_bank.u_clock_gate.u_icg/ENA
   [INFO RSZ-0046] Found 2291 endpoints with hold violations.

* The bank clock gates sit at the root of each bank's branch, so their enable paths lose the whole branch latency.
  Setup reads -280 ps at the ICG enables after the tree and -155 ps after repair. The enables need to come from a
  register, or the gates need to move down the tree.
* Hold repair works through 2,291 endpoints, most of them scan inputs between gated and free branches, because the
  flow's own mode leaves scan_en free. It did not converge in the time we allowed.

Not checked
-----------

Routing, extracted parasitics and the sign-off timing groups. The trial's clock tree figures are not carried into the
results table.

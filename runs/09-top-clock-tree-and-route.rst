Top clock tree, routing and GDS
===============================

The top was taken from synthesis to GDS on the partition's views from its routed database, one OpenROAD session per
corner. This record covers the top's own clock script and the routing result.

Clock tree
----------

The tree builder would put the four partitions and the six SRAMs on one macro tree and delay the registers against
the partitions' insertion delay, which the timing model gives as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs (183.9 and 293.5 ps at SS). The clock hooks (``flow/ravine_psc/cts_prepare.tcl``, ``flow/ravine_psc/cts.tcl``)
take the ten macro clock pins off the net before the tree, build the register tree on M5 estimates with a BUFx24
root, and then give each macro group a branch of its own from the clock port with delay buffers up to a target:

* the table SRAMs and spoke buffers 60 ps ahead of the mean arrival at their input registers,
* the partitions at the top's mean register arrival less the middle of the model's insertion delay.

.. code-block:: text

   group          pins  target_ss arrival_ss arrival_ff    lead_ff  delays
   registers      5087          -      468.1      313.1          -       -
   tables            4      378.1      396.9      254.6       58.5       6
   buffers           2      392.4      400.0      234.5       78.5      10
   partitions        4      229.5      257.6      173.6      139.5       0
   Worst clock gate enable setup slack at the slow corner: 13.0 ps over 82 gates.

The partitions' bare branch arrives 28 ps after its target, so their registers sit about 28 ps behind the top's mean
at SS. After the tree, repair met setup (+4.8 ps) and hold (+5.0 ps at FF with a 5 ps margin) with 3,232 hold
buffers, most of them delay cells on scan paths whose chains, stitched by location, cross branches about 100 ps
apart.

Routing
-------

Global routing had no overflow (M3 19.3%, M6 7.0%, M7 0.3%). Detailed routing on eight threads took 89 minutes and
ended with 11 violations that did not move after its sixth iteration:

.. code-block:: text

   10602 1859 1198 104 29 11 11 10 ... 12 ... 11
   3 Lef58EolKeepOut, 3 Metal Spacing, 5 Short, all on M6 at x = 233.32 to 233.34 um, VDD against signal nets
   srcs: net:VDD net:ras_data\[124\]   bbox = (233.3170, 124.8320) - (233.3380, 124.8390) on Layer M6

Each sits where a top M6 VDD strap ends at the west edge of an east partition copy, 0.1 um from the partition and
across one of its M6 pins, so no wire can reach the pin. ``flow/ravine_psc/trim_straps.tcl`` now cuts such strap
ends back by 1 um after the grid is built (eight of them), and the detailed route stops after ten passes, since the
count was flat from the sixth.

The final stage replaces the grid generator's supply pins at the die edge with pins on each bump's own M9 straps
(25 VDD and 24 VSS pads), so the bumps are the only feeds that the abstract and the sign-off see.

Run
---

``make top-place``, ``make top-cts`` and ``make top-route`` at commit 202bacb (top) on the partition views of the
routed partition before its routed repair, then the flow's fill, report and GDS steps at commit f98bc00, with the
partition's repaired GDS merged in. The constraints changed between the two commits only in shift mode, which the
flow does not time. The top's sign-off reads the repaired partition's views.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to placement
     - 11.5
     - setup +21.5 ps at SS with ideal clocks, hold -14.2 ps at FF before repair
   * - clock tree
     - 6.8
     - setup +4.8 ps, hold +5.0 ps, 3,232 hold buffers
   * - global route
     - 3.3
     - no overflow
   * - detailed route
     - 88.9
     - 11 violations left on M6

Not checked here
----------------

Flat timing across the hierarchy and the drop at the bumps are in the sign-off record of this layout.

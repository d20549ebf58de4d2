Top tree: register tree against the partitions
===============================================

Cause
-----

Our flat timing check missed setup by 15.9 ps on four spoke input paths, where the top's own sign-off gave +8.3 ps
on the same path (runs/12). The flat check counts the port budgets from the mean clock arrival of every register
of the engine, the top's sign-off from the top's registers alone. The tree hook's report showed why the two
references differ: the partitions' clock pins came 28 ps after their target at SS, because their branch had no
delay buffer and was still slower than the register tree less the model's insertion delay::

   group          pins  target_ss arrival_ss arrival_ff    lead_ff  delays
   registers      5087          -      468.1      313.1          -       -
   partitions        4      229.4      257.6      173.6      139.5       0

Most registers of the engine sit in the partitions, so the engine's mean lay about 24 ps after the top's. The same
report showed the SRAM branches 19 ps after their targets, because the hook read their arrivals before the leaf
buffers at the macro pins were legalized.

Fix
---

Commit e613af0 changes the tree hook (``flow/ravine_psc/cts.tcl``):

- All three macro branches are built and legalized first, so that every arrival is read with the port's final load
  and with legal leaf buffers.
- Where the partitions' bare branch comes late, BUFx4 delay cells go between the clock port and the register tree's
  root until the top's registers meet the partitions' registers (branch arrival plus the middle of the model's
  insertion delay).
- The partitions and the SRAM groups then get delay cells toward their targets. A group stops at the count that
  comes nearest to its target, instead of the last count below it.

The same commit adds a slew and capacitance margin of 20% to the repair after global routing
(``flow/ravine_psc/grt_margins.tcl``), for the BUFx2 over a long wire that ended 28 ps over the 320 ps limit in
runs/12. A first try set the margin for every stage from placement on. Its tree stage then inserted 5,705 hold
buffers, where the same tree without the margin needed 2,347, so the margin now applies after global routing only.

Results
-------

Stage runs of the top through global routing, on the partition views of the clean run of runs/13 (the same bytes as
the views of the clean run of e613af0), at 8 threads:

.. code-block:: text

   [INFO FLW-0941] Bare partition branch: 280.4 ps, registers 478.4 ps at the slow corner.
   [INFO FLW-0939] Register tree delayed by 1 buffers to 506.7 ps at the slow corner.
   group          pins  target_ss arrival_ss arrival_ff    lead_ff  delays
   registers      5087          -      506.7      326.8          -       1
   tables            4      413.2      413.2      264.1       62.7       8
   buffers           2      424.1      412.2      248.1       78.6      12
   partitions        4      268.0      268.4      192.7      134.1       1
   repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0034] Found 33 slew violations.

.. list-table::
   :header-rows: 1

   * - figure
     - 39e88c4
     - e613af0
   * - top registers, mean arrival at SS
     - 468.1 ps
     - 506.7 ps
   * - partition registers against the top's registers at SS
     - 28.2 ps later
     - 0.4 ps later
   * - the same at FF (fast model insertion 121.0 to 181.4 ps)
     - 11.7 ps later
     - 17.1 ps later
   * - SRAM lead at FF, tables and buffers
     - 58.5 and 78.5 ps
     - 62.7 and 78.6 ps
   * - hold buffers at the tree stage
     - 2,214
     - 2,347
   * - global route: overflow, setup and hold against the 15 and 20 ps margins
     - not run on these views
     - 0, +15.1 ps, +20.0 ps

Not checked
-----------

These figures come from placement estimates and global routing. The routed top of this commit and its flat timing
are in the clean run's record. At FF the partitions' registers still come 17 ps after the top's, since the model's
insertion delay shrinks less from SS to FF than the top's tree does. The hook balances at SS only.

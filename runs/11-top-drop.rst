Top static drop: bump feed and channel stacks
=============================================

The top's full run of runs/10 read 2.88% (20.2 mV) on VDD at ``clkbuf_3_4_0_clk_regs``, in the east channel between
the table macros, against the top's 1.6% share, and 1.38% on VSS. Before changing the grid we looked for the part of
the path that carries the drop.

Diagnosis
---------

We ran OpenROAD's PSM solver on the final database of runs/10 with the sign-off run's sheet resistances, instance
powers and sources, and changed one thing at a time. These are our own runs outside sign-off. On the unchanged
database the solver gave the sign-off's 20.2 mV.

.. list-table::
   :header-rows: 1

   * - change
     - VDD worst (mV)
     - VSS worst (mV)
   * - none
     - 20.2
     - 9.65
   * - M9 without resistance
     - 9.4
     - 3.8
   * - M8 without resistance
     - 18.8
     - 6.6
   * - M1 and M2 without resistance
     - 17.1
     - 9.4
   * - M7 to M9 and their vias without resistance
     - 8.9
     - 3.6
   * - each bump fed over its 16 um pad
     - 11.0
     - 6.0
   * - pad feed and the M5 offset below (grid generated again on a copy)
     - 6.5
     - 5.9

Two causes came out:

* The sign-off solver turns a source point into a square as wide as the wire under it. The bump sources named one
  point per M9 strap at the bump's row, so each bump's 10 mA entered through two 1.6 um squares, and most of the drop
  was spreading resistance in M9 beside them. A bump lands on its 16 um pad, so ``make top-bumps`` now tiles each
  strap under the pad with ten squares (980 points in all).
* The VDD M5 strap at x = 194.7 um lay inside the halo of the east table macros, where the grid generator draws no
  stacks to the followpins, while the VSS strap 0.19 um east of it kept them. The cells of that channel hung on up
  to 5 um of 18 nm followpin. The M5 offset moves from 0.3 to 0.5 um, which leaves two straps of each net with
  stacks inside the rows of both channels.

With the pad feed, M8 and M9 straps of two and a half times their width gained 1 mV in the same solver, so the
wider straps that runs/10 proposed were not drawn and M7 to M9 stay as they were.

Not checked
-----------

The drop of the routed top with these changes is recorded in runs/12. Current density is not judged.

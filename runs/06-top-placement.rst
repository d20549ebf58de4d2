Top placement and the distributed core reset
============================================

The top was placed on the partition's abstract and timing models written from the partition's placed database. The
first placements met setup on the top's own paths, but once the die grew with the partition (346.8 x 353.2 um) the
top's own paths missed the period by up to 134 ps.

.. code-block:: text

   max at slow, paths of the top's own: worst slack -133.7 ps, total negative slack -30100.8 ps, 383 failing endpoints
   -133.7     17 core_reset_distributed$_DFF_P_/QN u_apb_regs.thresholds[20]$_SDFFE_PN1P_/D

Cause
-----

One distribution register fed the synchronous reset of all 5,260 flops of the top. Its buffer tree spans the spine,
from the intake at the south end to the register file at the north end, and took about 400 ps before the reset
reached the register file's write logic. The flow's own timing mode also left test_mode free, so the reset pin's
bypass into every flop was timed at 889 ps, although it exists only in shift mode at 10 ns.

Fix
---

Commit 2cbcb4b. Each unit of the top (bridge side, register file and sweep control, intake, walker, merge, spine
stages) and each partition takes its own copy of the distributed reset from the one synchronizer, in
``psc_reset_register``, whose flop is kept so that synthesis does not merge the copies. The flow's timing mode holds
test_mode low, and sign-off times the bypass in shift mode.

.. code-block:: text

   max at slow, paths of the top's own: worst slack 25.7 ps, total negative slack 0.0 ps, 0 failing endpoints
   min at fast, paths of the top's own: worst slack -13.7 ps, total negative slack -379.2 ps, 66 failing endpoints
   cells 20826, of them flops 5259 and SLVT 1554 (7.5%)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first top placement (bdc6354)
     - grown die, one reset register (944810f)
     - one reset register a unit (2cbcb4b)
   * - die
     - 331.7 x 331.6 um
     - 346.8 x 353.2 um
     - 346.8 x 353.2 um
   * - setup WNS at SS, top's own paths
     - +28.4 ps
     - -133.7 ps
     - +25.7 ps
   * - setup TNS, top's own paths
     - 0
     - -30,101 ps
     - 0
   * - hold WNS at FF before hold repair
     - -13.7 ps
     - -14.0 ps
     - -13.7 ps
   * - synthesized cells
     - 21,293
     - 21,015
     - 20,952

All three use ideal clocks, placement parasitics, 5% OCV and 30 ps of setup uncertainty. The hold misses are the
table and spoke-buffer SRAMs' 50 ps input hold, which hold repair after the tree will fix.

Not checked
-----------

Paths into and out of the partitions read 700 to 1,000 ps wrong, because the partition's timing models come from a
database without a clock tree and carry the unbuilt tree as insertion delay. They are left out of the top's own
figures and wait for models written after the partition's clock tree. The channel width is 10 um by construction of
the floorplan and was not measured by a script of our own.

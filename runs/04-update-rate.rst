Update rate below two a cycle with the real partition
=====================================================

The first bench workload on the whole engine measured 1,503 updates per 1,000 cycles on the rotating 1,024-entry
segment, against the goal of 2,000. With a stand-in partition that drains one update per lane per cycle the walker
gave 2,000, so the loss was inside the partition.

.. code-block:: text

   fail run/test=workload: BENCH FAIL workload: SWEEP_OVERRUNS is 30 ... after: FIGURE updates_per_kcycle 1503

Cause
-----

* A lane head waited at its bank whenever the bank's read slot was closed by a write granted five cycles earlier.
  Most such writes came from the clear-only pass that each spoke's header started during the walk. A lane moves at
  most one update a cycle, so each wait was lost for good.
* In octants 1, 2, 5 and 6 both lanes reach the same word in the same cycle, and the bank took one of them a cycle.

Fix
---

Commit 5306931. Each bank has a two-entry queue between the lane heads and its arbiter, so a closed slot no longer
stops the lane. Both lanes' updates to one word travel as one two-pixel operation, and lane 1 returns its credit at
once. A sweep is not granted right after an update, so two writes never close two read slots in a row.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - before (a0329d5)
     - after (5306931)
   * - bench workload, rotating segment
     - 1,503
     - 2,000
   * - smoke run, octant 0 only
     - 1,657
     - 2,000
   * - smoke run, all octants
     - 1,366
     - 2,000

The update latency stayed at 7 cycles from the partition input to the SRAM write with a free bank, and the idle pass
at 512 cycles.

Still open
----------

The same workload run still fails on sweep overruns. The run then swept at the minimum interval while the rotating
segment was walked, a load under which a pass cannot fit 640 cycles (a column walk gives each bank 256 of its 640
slots), and the bench has since moved the overrun check to the power virus on the real table. There the loaded pass
reads 540 to 630 cycles and three intervals still overrun, which is the next fix.

Top cell count and the shared raster FIFOs
==========================================

The first count of the top came to 30,313 cells with the partitions and the BIST controller as black boxes, over the
size check's 28,050 (1.5 times the locked 18,700) and twice the plan's 14,000.

.. code-block:: text

   raster merge    17,850
   spoke intake     4,461
   table walker     3,887
   register file    2,520

Cause
-----

The raster merge held a 32-slot FIFO of 33-bit words for each quadrant, 4,224 flops with their write and read
multiplexers. Only two quadrants feed the raster at any time, NW and NE for rows 0 to 127 and SW and SE for rows 128
to 255, so half of that storage was idle at every moment.

Fix
---

Commit a0329d5. The merge keeps one 32-slot FIFO per side, west for NW then SW and east for NE then SE. It grants each
credit to the quadrant whose word will fill the freed slot, in the order in which the words are read, so a quadrant's
j-th word of a half-frame always lands in slot j mod 32. The partition readout starts with no credit and waits for
the merge's grants. Each slot has its own clock gate, which removes the hold multiplexer on the data flops, and the
walker's update queue and the intake's beat FIFO do the same.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - before
     - after
   * - raster merge
     - 17,850
     - 7,467
   * - spoke intake
     - 4,461
     - 3,952
   * - table walker
     - 3,887
     - 3,169
   * - register file
     - 2,520
     - 2,359
   * - top without partitions and BIST
     - 30,313
     - 18,700

These counts come from a Yosys script mapped to ASAP7 LVT with ``abc -D 889``. The flow's own synthesis of the top,
with the BIST controllers, gave 21,096 cells including abc's buffers.

A smoke run with the real partition compared three frames beat by beat, one with random tready, and saw no stall
cycle with tready high after the first frame, across both half switches and the frame wrap.

Not checked
-----------

The merge's read path through the 32-way AND-OR and the slot clock-gate enables were not timed in this run.

First synthesis of the partition and the choice of BANKS
========================================================

We synthesized ``psc_quadrant`` at full size with eight banks (BANKS = 8) as soon as the RTL linted, to set the
outline and to settle BANKS as the plan's sizing rule asks.

Run
---

* RTL at commit b114829, flow at 46fce7b, ``make quadrant-synth`` (ORFS synthesis, ASAP7 LVT, SS corner,
  ``REMOVE_ABC_BUFFERS = 1``).
* A later synthesis at commit 5306931, after the bank queues and two-pixel operations were added, is given beside it.

.. code-block:: text

   1_2_yosys (b114829)     32750 cells   Chip area for module '\psc_quadrant': 9906.08
   1_2_yosys (5306931)     37468 cells   Chip area for module '\psc_quadrant': 10430.67

Of the 37,468 cells, 6,370 are flops at b114829 and about 7,190 at 5306931. The eight bank macros take 5,618 um2 of
the chip area, so the standard cells take 4,288 um2 and 4,813 um2.

Choice of BANKS
---------------

The plan estimates 22,000 cells for a partition, and each bank pipeline costs about 2,600 cells in the unit count of
the RTL's own synthesis. BANKS = 4 would remove four pipelines and come nearest the estimate, but it fails the
requirements. Four banks that each take a new word every two cycles give exactly two updates a cycle with every slot
used, so the sweep and readout would get no slot during a walk, and each bank would have to sweep both macros of its
pair in parallel to keep the 512-cycle pass. BANKS = 16 needs 64 macros of 128x64 instead of 32, which breaks the
macro count of the requirements and would need a new review of the plan. BANKS = 8 is therefore the only value that
keeps the requirements, and it stays.

Outcome
-------

* The partition is about 1.5 to 1.7 times the estimate. The size check allows 1.5 times the locked 29,400 cells,
  44,100 logic cells, so it is met with room.
* The first outline (95.58 x 145.26 um) was sized from the 4,245 um2 of the first synthesis at 52%. It proved too
  small once scan and repair were added (see the placement record).

Not checked
-----------

The cell count of a partition at BANKS = 4 was not synthesized. The reason for rejecting it is the slot arithmetic
above, not a measured count.

==================================
ravine-psc power and static drop
==================================

ravine-psc is built as four copies of the partition ``psc_quadrant`` around the spine of the top ``ravine_psc``. This
note gives the engine's power under the power virus and the static drop of both supply rails at each level, as the
sign-off command and our own scripts measured them on the final databases of one clean run. Every figure names that
run. All of them come from the clean ``make signoff`` of runs/15 (both levels built from commit 7658668). The clean
``make signoff`` of commit fcb06b9 (runs/18) built the same design again and gave the same databases and the same
figures to the last digit.

Power and drop rest on the fixed SRAM power figures of the requirements, and the SRAM views are characterized at the
typical corner only. Every power and drop figure below is therefore an estimate, and the tables say so.

Power virus
===========

Workload
--------

The virus is the last part of the bench's workload run (``+test=workload``). After its throughput segments the bench
loads the real table's index and segments for the spokes of its image case (640 words), resets the core for the
minimum reset length, waits for the partitions' initialization, writes SWEEP_INTERVAL at its minimum, and sets
CTRL.ENABLE. It then sends spokes back to back. In the run reported here the minimum was 640 cycles. From commit
c3eccbf on it is 11,264 cycles, which the specification derives under Sweep timing, and the virus runs at that.

* The spokes take the image case's azimuths in turn. These cover every octant, so the updates reach all four
  quadrants.
* Every range cell is at full scale (255) on one spoke and at zero on the next. Zero echoes are dropped at the
  partition input, so the full-scale spokes carry the update load and the zero spokes keep the intake busy.
* The revolution count stays at 77, so ``cur_rev`` never steps and every pass is a full pass at the minimum interval.
* ``m_axis_raster_tready`` is held high, so the raster output runs without a stall and every quadrant's readout runs
  in its half of each row.

The bench sends spokes until three whole frames have left the raster output and every spoke of the case has been
sent. From commit c3eccbf on it also waits for two minimum intervals, so that the window holds at least one whole
interval with its pass. It then waits until the engine is idle. SWEEP_OVERRUNS must then read zero, and the image
must match the model beat by beat.

Window and power steps
----------------------

The bench prints ``FIGURE virus_start_ns`` as it sets CTRL.ENABLE and ``FIGURE virus_end_ns`` once the engine is idle
after the last spoke. The ``[power]`` table of each sign-off configuration names the workload run and these two
figures as its window. The sign-off's activity step runs the bench on the final netlist without cell delays and
counts the toggles of every pin inside the window. Its power step reads the final database, the extracted typical
parasitics and those counts, in the mode func at the typical corner, and writes the power of every instance to
``power/instances.tsv``. Its drop step then solves each rail at that power.

In runs/15 the partition's power came from the top's bench. The partition's design file named that bench with the
instance ``dut.u_quad_nw``, so the partition's netlist stood in all four places and the power is that of the NW copy.
The top's run adds ``+pclk_ns=10``. The power step runs no clock faster than its constraint, and the bench otherwise
loads tables and accesses registers over a 1 ns pclk to save simulation time. Both runs switch to a 10 ns pclk before
the virus, so they differ only in the time that the earlier loads take, and their windows lie at different times.

.. list-table:: Virus windows (runs/15)
   :header-rows: 1

   * - Level
     - Run
     - Window
     - Length
     - Spokes
     - Whole frames
     - Pins with activity
   * - psc_quadrant
     - ``+test=workload``
     - 59,165 to 81,180 ns
     - 22,015 ns, 24,764 cycles
     - 175
     - 3
     - 100% of 182,527
   * - ravine_psc
     - ``+test=workload +pclk_ns=10``
     - 299,548 to 328,698 ns
     - 29,150 ns, 32,790 cycles
     - 232
     - 3
     - 100% of 98,116

The sweep kept up in both runs. The last passes before the end of the virus held ``sweep_busy`` for 512, 512, 544
and 529 cycles in the partition's run and 512, 512, 574 and 558 cycles in the top's (NW, NE, SW, SE), inside the
interval of 640, and SWEEP_OVERRUNS read zero (runs/15).

Since commit 3bfcb25 the partition's design bench is its own, and its workload run plays the top's virus as one
quadrant sees it: the update pairs that the reference model gives for the NW quadrant, a full pass at every minimum
interval and readout at the merge's credit rate. The partition built with the RTL of 3bfcb25 draws 31.03 mW under it
and drops 0.408% on VDD and 0.378% on VSS, both at ``delaybuf_0_clk`` (runs/17). Its figures replace the ones below
at the next clean run.

Virus power
===========

The standard cells' power comes from the measured activity. Each SRAM macro counts its fixed analysis figure, which
the sign-off adds to the macro's own Liberty power. The run-time copies of the three SRAM views that make writes under
``build/views`` carry no internal power, so each macro counts exactly its figure, plus a few microwatts of switching
on its pins. At the top each partition copy counts with the 38.95 mW of the partition's own run.

.. list-table:: Virus power per level, typical corner at 0.70 V, all estimates (runs/15)
   :header-rows: 1

   * - Level
     - Part
     - Count
     - Each
     - Power
   * - psc_quadrant
     - standard cells
     - 49,152
     -
     - 18.94 mW
   * - psc_quadrant
     - bank macros, ``fakeram_256x64``
     - 8
     - 2.5 mW fixed
     - 20.01 mW
   * - psc_quadrant
     - total
     -
     -
     - 38.95 mW
   * - ravine_psc
     - standard cells of the top
     - 27,804
     -
     - 8.19 mW
   * - ravine_psc
     - table macros, ``fakeram7_2048x39``
     - 4
     - 4.0 mW fixed
     - 16.00 mW
   * - ravine_psc
     - spoke buffers, ``fakeram7_256x32``
     - 2
     - 1.5 mW fixed
     - 3.00 mW
   * - ravine_psc
     - partition copies
     - 4
     - 38.95 mW
     - 155.79 mW
   * - ravine_psc
     - engine total
     -
     -
     - 182.98 mW

The partition's standard cells split into 7.79 mW of clock, 9.95 mW of sequential and 1.20 mW of combinational
power, or 13.89 mW internal, 4.99 mW switching and 0.07 mW leakage. The top's split into 4.62, 2.98 and 0.58 mW, or
5.80, 2.33 and 0.06 mW. Over the engine the standard cells draw 83.95 mW and the SRAMs 99.0 mW, 54% of the total.
The engine's 182.98 mW is 261 mA at 0.70 V, and 228.7 mW at 1.25 times.

Static drop
===========

Analysis
--------

The sign-off's drop step solves each rail statically at the virus power above, at the typical corner's 0.70 V and with
the kit's layer resistances.

* The partition is fed at its own supply pins, the 75 shapes of each net on its M6 straps, as ideal sources.
* The top is fed only at the bumps, 980 source points on the M9 straps under the 16 um pads (500 on the 25 VDD bumps
  and 480 on the 24 VSS bumps). Each partition copy draws its 38.95 mW through its M6 supply pins, which the top's M7
  straps join.

The two drops add, because a partition's supply pins sit at the top's drop. The specification shares the required 3%
at 1.25 times the virus power out between the levels.

.. list-table:: Share of the drop limit
   :header-rows: 1

   * - Level
     - At the virus power
     - At 1.25 times
   * - psc_quadrant
     - 0.5%, 3.5 mV
     - 0.63%, 4.4 mV
   * - ravine_psc
     - 1.6%, 11.2 mV
     - 2.0%, 14.0 mV
   * - together
     - 2.1%, 14.7 mV
     - 2.6%, 18.4 mV, against 3% and 19 mV

The locked limits hold each level to its share at the virus power. Our own script ``scripts/check_ir.py`` (``make
check-ir``) reads both levels' sign-off reports, scales each drop by 1.25 and adds the levels per rail.

Results
-------

.. list-table:: Static drop per rail and level, all estimates (runs/15)
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit
     - At 1.25 times
     - Worst instance
     - Place (um)
   * - psc_quadrant
     - VDD
     - 3.18 mV, 0.455%
     - 0.5%
     - 3.98 mV, 0.569%
     - ``delaybuf_37_clk``
     - (90.3, 42.4)
   * - psc_quadrant
     - VSS
     - 3.04 mV, 0.434%
     - 0.5%
     - 3.80 mV, 0.543%
     - ``clkbuf_2_3_0_g_bank[2].u_bank.gated_clk``
     - (53.6, 130.7)
   * - ravine_psc
     - VDD
     - 6.48 mV, 0.926%
     - 1.6%
     - 8.10 mV, 1.158%
     - ``u_quad_nw``
     - (74.1, 267.4)
   * - ravine_psc
     - VSS
     - 7.59 mV, 1.084%
     - 1.6%
     - 9.48 mV, 1.355%
     - ``wire6313``
     - (231.7, 120.2)
   * - engine
     - VDD
     - 9.67 mV, 1.381%
     -
     - 12.08 mV, 1.726%
     - top and partition added
     -
   * - engine
     - VSS
     - 10.63 mV, 1.518%
     -
     - 13.28 mV, 1.898%
     - top and partition added
     -

Places are in each level's own frame. Both levels passed their locked limits, and our own check gave
``PASS IR: 13.28 mV (1.898%) at 1.25 times the virus power (at most 3% and 19 mV)`` (runs/15).

The check adds each level's worst node wherever it lies, so its sum bounds the drop at every cell of the engine. A
partition's cells see the top's drop at that copy's supply pins plus the partition's own. The top's voltage files give
each copy one node, at worst 6.48 mV on VDD (``u_quad_nw``) and 5.49 mV on VSS (``u_quad_ne``). With those, a
partition cell sees about 12.08 mV on VDD and 10.66 mV on VSS at 1.25 times. The check's 13.28 mV on VSS adds the
top's worst node, ``wire6313``, a repeater of the partitions' clock branch in the channel east of the spine, which
lies outside every partition (runs/15).

Drop maps
---------

.. figure:: ../runs/psc_quadrant_drop.png

   Static drop of the partition at the virus power, in its own frame, spine edge on the west (runs/15).

.. figure:: ../runs/ravine_psc_drop.png

   Static drop of the top at the virus power, the partition copies drawn as blocks (runs/15).

Hot spots
=========

The requirements name three places where current gathers: the edges of the bank macros, the clock buffers that drive
the eight bank pipelines, and the spine's table macros and spoke buffers. We read the drop at each from the sign-off's
voltage files with ``scripts/ir_hot_spots.tcl``, which finds each place by query in the final database.

* The bank macros, and the standard cells within 4 um of a bank's box, which covers half of each 8 um channel.
* Each bank's clock gate with every buffer below it, and the clk tree from the port down to the clock gates, which
  holds the delay buffers that clock the bank SRAMs early.
* The table macros and spoke buffers, the standard cells within 4 um of them, the buffers of the top's clock branches
  to the macros, and the partitions' supply pins.

It runs on each level's sign-off output.

.. code-block:: text

   HOT_SPOT_ODB=build/signoff/psc_quadrant/layout/final.odb HOT_SPOT_IR=build/signoff/psc_quadrant/ir \
       openroad -no_init -exit scripts/ir_hot_spots.tcl
   HOT_SPOT_ODB=build/signoff/ravine_psc/layout/final.odb HOT_SPOT_IR=build/signoff/ravine_psc/ir \
       openroad -no_init -exit scripts/ir_hot_spots.tcl

Partition
---------

.. list-table:: Drop at the partition's hot spots at the virus power, all estimates (runs/15)
   :header-rows: 1

   * - Place
     - Instances
     - VDD
     - VSS
     - Worst instance, place (um)
   * - bank macros, north row
     - 4
     - 0.62 mV
     - 0.63 mV
     - the macros themselves
   * - bank macros, south row
     - 4
     - 0.67 mV
     - 0.64 mV
     - the macros themselves
   * - cells along the north bank edges
     - about 3,200
     - 2.79 mV
     - 3.04 mV
     - ``clkbuf_2_3_0_g_bank[2].u_bank.gated_clk`` (53.6, 130.7)
   * - cells along the south bank edges
     - about 3,100
     - 3.18 mV
     - 2.85 mV
     - ``delaybuf_37_clk`` (90.3, 42.4) on VDD
   * - bank clock gates and trees, north row
     - 271
     - 2.79 mV
     - 3.04 mV
     - ``clkbuf_2_3_0_g_bank[2].u_bank.gated_clk`` (53.6, 130.7)
   * - bank clock gates and trees, south row
     - 280
     - 2.90 mV
     - 2.85 mV
     - ``clkbuf_2_1__f_g_bank[5].u_bank.gated_clk`` (53.6, 13.8) on VDD
   * - clk trunk and SRAM clock chain
     - 259
     - 3.18 mV
     - 2.43 mV
     - ``delaybuf_37_clk`` (90.3, 42.4)
   * - whole partition
     -
     - 3.18 mV
     - 3.04 mV
     -

The bank macros themselves stay near 0.65 mV. The worst node of each rail is a clock buffer in an 8 um channel
between two bank macros of a row. On VDD it is one of the delay buffers that clock the bank SRAMs ahead of their input
registers, and on VSS a buffer of bank 2's gated tree. The first two risks of the requirements are therefore one place.

The grid there is the partition's ordinary grid (``flow/psc_quadrant/pdn.tcl``), and no strap was added for the hot
spots.

* M6 straps of 0.544 um, one VDD and one VSS in every 4 um gap between the reserved stripes, run east-west across
  both bank rows and their channels. They are the partition's supply pins.
* M5 straps of 0.12 um, a VDD and VSS pair every 2.7 um, twice the platform's density, run north-south. Over a bank
  they join its M4 supply pins, and in the channels they reach the followpins through stacks.
* M1 and M2 followpins every 0.54 um carry the current along the rows in the channels.

Top
---

.. list-table:: Drop at the top's hot spots at the virus power, all estimates (runs/15)
   :header-rows: 1

   * - Place
     - Instances
     - VDD
     - VSS
     - Worst instance, place (um)
   * - table macros
     - 4
     - 2.72 mV
     - 2.67 mV
     - the macros themselves
   * - cells beside the table macros
     - about 6,300
     - 5.78 mV
     - 5.62 mV
     - ``clkbuf_3_2_0_clk_regs`` (170.0, 91.8) on VDD, ``clkbuf_leaf_23_clk_regs`` (121.6, 202.8) on VSS
   * - spoke buffers
     - 2
     - 3.45 mV
     - 2.86 mV
     - the macros themselves
   * - cells beside the spoke buffers
     - about 700
     - 4.16 mV
     - 3.83 mV
     - ``clkbuf_buffers_0`` (145.5, 89.1)
   * - macro clock branches
     - 42
     - 6.17 mV
     - 7.59 mV
     - ``clkbuf_partitions_3`` (115.1, 87.5) on VDD, ``wire6313`` (231.7, 120.2) on VSS
   * - partition supply pins
     - 4
     - 6.48 mV
     - 5.49 mV
     - ``u_quad_nw`` on VDD, ``u_quad_ne`` on VSS
   * - whole top
     -
     - 6.48 mV
     - 7.59 mV
     -

The table macros and spoke buffers sit at 2.7 to 3.5 mV, below their neighbours. The worst cells beside them are the
register tree's buffers below the tables and in the channel west of them. The top's largest drops lie at the
partitions' supply pins, through which 156 mW leaves the top's grid, and on the partitions' clock branch in the
channels between the spine and the partitions. ``wire6313`` is a BUFx16f SLVT repeater on that branch, ahead of the
leaf buffers of the two south copies.

The top's grid (``flow/ravine_psc/pdn.tcl``) serves the spine as follows, and no strap was added for the hot spots.

* M5 straps of 0.12 um, a pair every 5.4 um, are offset so that each 9.3 um walker channel holds, between the
  tables' halos, two straps of each net with stacks down to the followpins.
* M6 straps of 0.288 um every 5.4 um in the spine, M7 straps of 0.544 um every 5.4 um over the whole die.
* The SRAMs' M4 supply pins are joined by the M5 straps that cross them.
* M8 and M9 straps of 1.6 um in VDD and VSS pairs every 10 um, 2.5 um either side of each bump row and column, carry
  the bump current over the whole die.

Estimates and what was not checked
==================================

* The SRAM power is a fixed figure for each macro, 99.0 mW of the engine's 182.98 mW. Every power total, every drop
  and every place where the macros' current passes rests on it.
* The SRAM views are characterized at the typical corner only and carry a 10% derate in timing. The virus runs at the
  clock period that timing closed with those views, so the power figures rest on them as well.
* Activity comes from a simulation without cell delays, so glitch power is left out.
* Power and drop are at the typical corner only. The partition's power is that of the NW copy, and the top counts all
  four copies at that figure.
* The drop is static. Dynamic drop, current density and electromigration were not judged.
* The bumps are ideal sources, so the package and the bumps' own resistance are left out.

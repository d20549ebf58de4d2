==================================
ravine-psc power and static drop
==================================

ravine-psc is built as four copies of the partition ``psc_quadrant`` around the spine of the top ``ravine_psc``. This
note gives the engine's power under the power virus and the static drop of both supply rails at each level, as the
sign-off command and our own scripts measured them on the final databases. Every figure names its run. All of them
come from the sign-off of the top of commit a694794 and of its partition (runs/29), which passed at both levels. The
partition there came out byte for byte as in the clean ``make signoff`` of release 1.0 (runs/21), and its figures
differ from that run's only through the benches that drive the activity. The clean runs of runs/15 and runs/18
measured the design before the closure commits, at the former minimum sweep interval of 640 cycles.

Power and drop rest on the fixed SRAM power figures of the requirements, and the SRAM views are characterized at the
typical corner only. Every power and drop figure below is therefore an estimate, and the tables say so.

Power virus
===========

Workload
--------

The virus is the last part of the top bench's workload run (``+test=workload``). After its throughput segments the
bench loads the real table's index and segments for the spokes of its image case (640 words), resets the core for the
minimum reset length, waits for the partitions' initialization, writes SWEEP_INTERVAL at its minimum of 11,264 cycles,
which the specification derives under Sweep timing, and sets CTRL.ENABLE. It then sends spokes back to back.

* The spokes take the image case's azimuths in turn. These cover every octant, so the updates reach all four
  quadrants.
* Every range cell is at full scale (255) on one spoke and at zero on the next. Zero echoes are dropped at the
  partition input, so the full-scale spokes carry the update load and the zero spokes keep the intake busy.
* The revolution count stays at 77, so ``cur_rev`` never steps and every pass is a full pass at the minimum interval.
* ``m_axis_raster_tready`` is held high, so the raster output runs without a stall and every quadrant's readout runs
  in its half of each row.

The bench sends spokes until three whole frames have left the raster output, every spoke of the case has been sent
and two minimum intervals have passed, so that the window holds at least one whole interval with its pass. It then
waits until the engine is idle. SWEEP_OVERRUNS must then read zero, and the image must match the model beat by beat.

Window and power steps
----------------------

The bench prints ``FIGURE virus_start_ns`` as it sets CTRL.ENABLE and ``FIGURE virus_end_ns`` once the engine is idle
after the last spoke. The ``[power]`` table of each sign-off configuration names the workload run and these two
figures as its window. The sign-off's activity step runs the bench on the final netlist without cell delays and
counts the toggles of every pin inside the window. Its power step reads the final database, the extracted typical
parasitics and those counts, in the mode func at the typical corner, and writes the power of every instance to
``power/instances.tsv``. Its drop step then solves each rail at that power.

The partition's power comes from its own bench, whose workload run plays the top's virus as one quadrant sees it. It
drives the update pairs that the reference model gives for the NW quadrant, in 192 spoke slots of 129 cycles (three
rounds of the top's 64 virus spokes), starts a full pass at every minimum interval and takes the readout at the merge's
credit rate. The power is therefore that of the NW copy.

The top's run adds ``+pclk_ns=10``. The power step runs no clock faster than its constraint, and the bench otherwise
loads tables and accesses registers over a 1 ns pclk to save simulation time. The run switches to a 10 ns pclk before
the virus, so only the earlier loads take longer.

.. list-table:: Virus windows (runs/29)
   :header-rows: 1

   * - Level
     - Run
     - Window
     - Length
     - Load
     - Pins with activity
   * - psc_quadrant
     - ``+test=workload``
     - 288 to 22,332 ns
     - 22,044 ns, 24,796 cycles
     - 564 update pairs, 6,256 raster words, 3 passes
     - 100% of 180,218
   * - ravine_psc
     - ``+test=workload +pclk_ns=10``
     - 299,548 to 328,698 ns
     - 29,150 ns, 32,790 cycles
     - 232 spokes, 3 whole frames
     - 100% of 107,589

The sweep kept up at both levels. In the top's run the last passes before the end of the virus held ``sweep_busy``
for 512, 512, 568 and 570 cycles (NW, NE, SW, SE), and SWEEP_OVERRUNS read zero. In the partition's run the longest
pass took 569 cycles from ``sweep_start``, 565 of them with ``sweep_busy`` high (runs/29).

Virus power
===========

The standard cells' power comes from the measured activity. Each SRAM macro counts its fixed analysis figure, which
the sign-off adds to the macro's own Liberty power. The run-time copies of the three SRAM views that make writes under
``build/views`` carry no internal power, so each macro counts exactly its figure, plus a few microwatts of switching
on its pins. At the top each partition copy counts with the 31.04 mW of the partition's own run.

.. list-table:: Virus power per level, typical corner at 0.70 V, all estimates (runs/29)
   :header-rows: 1

   * - Level
     - Part
     - Count
     - Each
     - Power
   * - psc_quadrant
     - standard cells
     - 48,160
     -
     - 11.04 mW
   * - psc_quadrant
     - bank macros, ``fakeram_256x64``
     - 8
     - 2.5 mW fixed
     - 20.01 mW
   * - psc_quadrant
     - total
     -
     -
     - 31.04 mW
   * - ravine_psc
     - standard cells of the top
     - 32,017
     -
     - 8.71 mW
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
     - 31.04 mW
     - 124.15 mW
   * - ravine_psc
     - engine total
     -
     -
     - 151.86 mW

The partition's standard cells split into 4.44 mW of clock, 5.42 mW of sequential and 1.17 mW of combinational
power, or 7.73 mW internal, 3.24 mW switching and 0.07 mW leakage. The top's split into 5.13, 2.97 and 0.61 mW, or
6.33, 2.31 and 0.07 mW. Over the engine the standard cells draw 52.86 mW and the SRAMs 99.0 mW, 65% of the total. The
engine's 151.86 mW is 217 mA at 0.70 V, and 189.8 mW at 1.25 times (runs/29).

At the former minimum interval of 640 cycles the engine drew 182.98 mW (runs/15). Most of the difference is the
sweep, which now runs once every 11,264 cycles instead of every 640. The partition's power also comes from its own
bench now, so the two totals do not compare the design like for like. Release 1.0's top drew 151.98 mW (runs/21).

Static drop
===========

Analysis
--------

The sign-off's drop step solves each rail statically at the virus power above, at the typical corner's 0.70 V and with
the kit's layer resistances.

* The partition is fed at its own supply pins, the shapes of each net on its M6 straps (76 on VDD and 78 on VSS in
  runs/29), as ideal sources.
* The top is fed only at the bumps, 980 source points on the M9 straps under the 16 um pads (500 on the 25 VDD bumps
  and 480 on the 24 VSS bumps). Each partition copy draws its 31.04 mW through its M6 supply pins, which the top's M7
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

.. list-table:: Static drop per rail and level, all estimates (runs/29)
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
     - 2.85 mV, 0.407%
     - 0.5%
     - 3.56 mV, 0.508%
     - ``delaybuf_0_clk``
     - (90.3, 159.0)
   * - psc_quadrant
     - VSS
     - 2.61 mV, 0.373%
     - 0.5%
     - 3.27 mV, 0.467%
     - ``delaybuf_0_clk``
     - (90.3, 158.8)
   * - ravine_psc
     - VDD
     - 5.98 mV, 0.855%
     - 1.6%
     - 7.48 mV, 1.068%
     - ``wire6295``
     - (231.7, 237.1)
   * - ravine_psc
     - VSS
     - 7.41 mV, 1.059%
     - 1.6%
     - 9.27 mV, 1.324%
     - ``wire6295``
     - (231.7, 236.8)
   * - engine
     - VDD
     - 8.83 mV, 1.261%
     -
     - 11.03 mV, 1.576%
     - top and partition added
     -
   * - engine
     - VSS
     - 10.03 mV, 1.432%
     -
     - 12.53 mV, 1.791%
     - top and partition added
     -

Places are in each level's own frame. Both levels passed their locked limits. Our own check adds the two levels'
worst nodes per rail, as the engine rows do, and passed (runs/29).

.. code-block:: text

   PASS IR: 12.53 mV (1.791%) at 1.25 times the virus power (at most 3% and 19 mV)

This sum adds each level's worst node wherever it lies, so it bounds the drop at every cell of the engine. A
partition's cells see the top's drop at that copy's supply pins plus the partition's own. The top's voltage files give
each copy one node, at worst 5.16 mV on VDD (``u_quad_nw``) and 4.27 mV on VSS (``u_quad_ne``). With those, a
partition cell sees about 10.01 mV on VDD and 8.60 mV on VSS at 1.25 times. The 12.53 mV on VSS adds the top's worst
node, ``wire6295``, a repeater of the partitions' clock branch in the channel east of the spine, which lies outside
every partition (runs/29).

Drop maps
---------

.. figure:: ../runs/psc_quadrant_drop.png

   Static drop of the partition at the virus power, in its own frame, spine edge on the west (runs/29).

.. figure:: ../runs/ravine_psc_drop.png

   Static drop of the top at the virus power, the partition copies drawn as blocks (runs/29).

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

.. list-table:: Drop at the partition's hot spots at the virus power, all estimates (runs/29)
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
     - about 3,100
     - 2.85 mV
     - 2.61 mV
     - ``delaybuf_0_clk`` (90.3, 159.0)
   * - cells along the south bank edges
     - about 3,100
     - 1.95 mV
     - 2.02 mV
     - ``delaybuf_41_clk`` (91.5, 41.9)
   * - bank clock gates and trees, north row
     - 284
     - 0.76 mV
     - 0.91 mV
     - ``clkbuf_2_2_0_g_bank[2].u_bank.gated_clk`` (53.6, 138.2)
   * - bank clock gates and trees, south row
     - 265
     - 0.93 mV
     - 0.85 mV
     - ``clkbuf_2_2_0_g_bank[6].u_bank.gated_clk`` (53.6, 39.1)
   * - clk trunk and SRAM clock chain
     - 283
     - 2.85 mV
     - 2.61 mV
     - ``delaybuf_0_clk`` (90.3, 159.0)
   * - whole partition
     -
     - 2.85 mV
     - 2.61 mV
     - ``delaybuf_0_clk`` (90.3, 159.0)

The bank macros themselves stay near 0.65 mV. The worst node of both rails is ``delaybuf_0_clk``, one of the delay
buffers that clock the bank SRAMs ahead of their input registers, in the 8 um channel between the two east bank
macros of the north row. The bank edges and the banks' clock buffers are therefore one place. The gated trees of the
bank pipelines stay under 1 mV.

The grid there is the partition's ordinary grid (``flow/psc_quadrant/pdn.tcl``), and no strap was added for the hot
spots.

* M6 straps of 0.544 um, one VDD and one VSS in every 4 um gap between the reserved stripes, run east-west across
  both bank rows and their channels. They are the partition's supply pins.
* M5 straps of 0.12 um, a VDD and VSS pair every 2.7 um, twice the platform's density, run north-south. Over a bank
  they join its M4 supply pins, and in the channels they reach the followpins through stacks.
* M1 and M2 followpins every 0.54 um carry the current along the rows in the channels.

Top
---

.. list-table:: Drop at the top's hot spots at the virus power, all estimates (runs/29)
   :header-rows: 1

   * - Place
     - Instances
     - VDD
     - VSS
     - Worst instance, place (um)
   * - table macros
     - 4
     - 2.65 mV
     - 2.51 mV
     - the macros themselves
   * - cells beside the table macros
     - about 7,300
     - 5.96 mV
     - 7.31 mV
     - ``clkbuf_4_3_0_clk_regs`` (121.7, 130.1)
   * - spoke buffers
     - 2
     - 3.31 mV
     - 2.81 mV
     - the macros themselves
   * - cells beside the spoke buffers
     - about 830
     - 3.98 mV
     - 3.75 mV
     - ``clkbuf_buffers_0`` (145.5, 89.1)
   * - macro clock branches
     - 43
     - 5.98 mV
     - 7.41 mV
     - ``wire6295`` (231.7, 237.1)
   * - partition supply pins
     - 4
     - 5.16 mV
     - 4.27 mV
     - ``u_quad_nw`` on VDD, ``u_quad_ne`` on VSS
   * - whole top
     -
     - 5.98 mV
     - 7.41 mV
     - ``wire6295`` (231.7, 237.1)

The table macros and spoke buffers sit at 2.5 to 3.3 mV, below their neighbours. Beside the tables the worst cell
on both rails is ``clkbuf_4_3_0_clk_regs``, a buffer of the register tree west of the tables that drives 14 leaf
buffers and is the top's most powerful standard cell (0.038 mW). The top's largest drops lie on the partitions' clock
branch in the channels between the spine and the partitions, and at the partitions' supply pins, through which
124 mW leaves the top's grid. ``wire6295``, the worst node of both rails, is a BUFx16f SLVT repeater on that branch in
the east channel, ahead of the NE copy's delay buffer.

The top's grid (``flow/ravine_psc/pdn.tcl``) serves the spine as follows, and no strap was added for the hot spots.

* M5 straps of 0.12 um, a pair every 5.4 um, are offset so that each 9.3 um walker channel holds, between the
  tables' halos, two straps of each net with stacks down to the followpins.
* M6 straps of 0.288 um every 5.4 um in the spine, M7 straps of 0.544 um every 5.4 um over the whole die.
* The SRAMs' M4 supply pins are joined by the M5 straps that cross them.
* M8 and M9 straps of 1.6 um in VDD and VSS pairs every 10 um, 2.5 um either side of each bump row and column, carry
  the bump current over the whole die.

Estimates and what was not checked
==================================

* The SRAM power is a fixed figure for each macro, 99.0 mW of the engine's 151.86 mW. Every power total, every drop
  and every place where the macros' current passes rests on it.
* The SRAM views are characterized at the typical corner only and carry a 10% derate in timing. The virus runs at the
  clock period that timing closed with those views, so the power figures rest on them as well.
* Activity comes from a simulation without cell delays, so glitch power is left out.
* Power and drop are at the typical corner only. The partition's power is that of the NW quadrant's share of the
  virus, played by the partition's own bench, and the top counts all four copies at that figure.
* The drop is static. Dynamic drop, current density and electromigration were not judged.
* The bumps are ideal sources, so the package and the bumps' own resistance are left out.
* The figures come from the sign-off runs of runs/29, in which the partition was built at 7291140 and the top at
  a694794 in the same build folder, not from one clean ``make signoff`` of one commit.

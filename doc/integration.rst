===============================
ravine-psc integration notes
===============================

ravine-psc is one PPI scan-converter engine, and the display processor carries four of them, one per radar channel.
The engine is delivered as the hard block ``ravine_psc``. Inside it four copies of the partition ``psc_quadrant``
stand two on each side of a central spine. This note gives what chip integration needs to place, feed, clock, reset
and test the block, and which views it receives. What the ports and registers do is fixed in the interface document.
Figures measured on the layout come from the sign-off of the top of commit a694794 and its partition (runs/29) and
name their run.

Block outline and ports
=======================

The block is 346.842 um wide and 353.16 um high, 122,491 um2, with its origin at the lower left corner. Its core
leaves one row above and below. All signal ports are on M5 pins at the south and north edges, between the pin edges
of the west and east partition copies (x from 113.4 to 233.4 um).

.. list-table:: Port placement (runs/29)
   :header-rows: 1

   * - Edge
     - Ports
     - x (um)
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 113.6 to 130.1
   * - south
     - spoke input, ``s_axis_spoke_*``
     - 139.7 to 165.5
   * - south
     - ``clk``, ``rst_n``
     - 165.9 and 166.2
   * - north
     - ``pclk``, ``presetn`` and APB
     - 125.1 to 156.6
   * - north
     - raster output, ``m_axis_raster_*``
     - 192.3 to 205.8

The video front end sits beside the south end and the display pipeline across the die from the north end, which is
what the port budgets below assume.

Layers
------

* The block routes signals on M2 to M7. Over each partition copy M1 to M6 belong to the partition.
* M8 and M9 carry power only, as VDD and VSS strap pairs of 1.6 um every 10 um over the whole block.
* The block leaves M6 stripes free over each partition copy for the chip's buses, as described below. No other
  layer or area of the block is free for chip wiring.

Partition copies
================

The partition is a hard block of its own, 113.40 um wide and 171.18 um high. All its signal pins are on its west
edge in its own frame, 125 pins spread from 44.2 to 127.1 um above its lower edge, on M4 and M6, each 0.3 um long.
From south to north they come in the order test, BIST, decay, update lane 0, ``clk`` and ``rst_n``, update lane 1
with the credits, and raster. Its abstract blocks M1 to M6 over its whole area.

.. list-table:: Partition copies in the block (runs/29)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
   * - ``u_quad_sw``
     - MY
     - (0, 0.384)
   * - ``u_quad_nw``
     - MY
     - (0, 181.632)
   * - ``u_quad_se``
     - R0
     - (233.442, 0.384)
   * - ``u_quad_ne``
     - R0
     - (233.442, 181.632)

* Only R0 (east of the spine) and MY (west of it) are used, so that every pin edge faces the spine. The stripes
  below do not lie symmetrically in the height, so a mirror about the horizontal axis would move them away from the
  places where the top keeps M6 free.
* Each copy's lower edge lies on a multiple of 0.192 um, where the partition's M4 and M6 tracks fall on the top's.
* The channels measure 10.000 um west of the spine, 10.042 um east of it and 10.068 um between the two copies of a
  side, against at most 12 um (runs/29).

M6 stripes for the chip's buses
-------------------------------

One third of the M6 tracks over each copy is kept free for the chip's buses to a neighbouring channel. The partition
reserves 28 stripes of about 2 um, one in every 6 um of its height, the first from 2.032 to 4.016 um above its lower
edge. Each stripe's edges lie on boundaries between M6 tracks (0.064 um pitch), so a stripe holds 31 or 32 whole
tracks and the 28 stripes hold 875 of the partition's 2,674. The partition draws no metal of any kind in a stripe,
and the top places an M6 obstruction over each stripe of each copy, 112 in all. M6 runs east-west, so the stripes
cross the copy from its outer edge to its pin edge. They end at the copy's edges, and the channels and the spine
keep no M6 track for the chip. Our own check found all 28 stripes free of M6 in the partition and over each of the
four copies (runs/29).

Power
=====

Bumps
-----

The bumps are the block's only supply feed.

* 49 bumps stand on a 50 um grid from (25, 25) um, seven columns by seven rows. A bump is VDD where its column and row
  indices add to an even number and VSS where they add to an odd one, 25 VDD and 24 VSS.
* Each bump lands on a 16 um pad over the M9 straps of its own net. The block's supply pins are the parts of those
  straps under the pads, 50 shapes on VDD and 48 on VSS, and it has no other supply pin.
* Under the virus load the engine draws 151.86 mW, 217 mA at 0.70 V, about 8.7 mA a VDD bump. This figure is an
  estimate (runs/29, see the power note).

The power note gives the static drop of each level. With the bumps as ideal sources the engine's worst drop at 1.25
times the virus power is 12.53 mV on VSS, against the 19 mV allowed, as our own drop check adds the two levels
(runs/29). The package and the bumps' own resistance are not in that figure.

Partition supply pins
---------------------

The partition's supply pins are its M6 straps, 0.544 um wide across its whole width, one VDD and one VSS in each 4 um
gap between two reserved stripes. The top's M7 straps join them. The abstract also lists the ends of the partition's
M1 and M2 followpins at its edges as parts of the supply pins, but the top's grid joins only the M6 straps.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - core
     - ``clk``
     - 0.889 ns
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The modes are func (``test_mode`` and ``scan_en`` at 0) and shift (both at 1). Timing uses 30 ps of setup and 8 ps of
hold uncertainty and 5% OCV on cells and nets, at SS (0.63 V, 100 C) for setup and hold and at FF for hold. The SRAM
views are typical only and carry 10%.

Both clocks are built inside the block. The chip sees each clock port as a pin with the insertion delay to the
block's registers, and every port budget counts from the mean clock arrival at those registers.

.. list-table:: Mean clock arrival at the top's registers (runs/29)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 504.3 ps
     - 396.5 ps
     - 336.4 ps
   * - ``pclk``
     - 75.5 ps
     - 58.0 ps
     - 48.0 ps

The figures count the top's own registers. The top's tree stage brings the partitions' registers to the mean arrival
of the top's registers at both SS and FF. On placement parasitics the partitions came within 7.5 ps of it at SS and
6.8 ps at FF (runs/29).

Port budgets
------------

Each port is driven by a BUFx4 LVT and loaded with 4 fF in the analysis. The budget is the delay outside the block,
counted from the mean clock arrival, and the minimum outside delay is zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - spoke input, in and out
     - 355 ps
     - 3.0 ns
   * - raster output, in and out
     - 445 ps
     - 3.0 ns
   * - APB, in and out, on ``pclk``
     - 4.5 ns
     - 3.0 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]`` on ``clk``
     - 200 ps
     - 3.0 ns
   * - ``scan_in[20]``, ``scan_out[20]`` on ``pclk``
     - 3.0 ns
     - 3.0 ns
   * - ``rst_n``, ``presetn``
     - at most 889 ps to their synchronizers, no hold check
     - 3.0 ns

In func the scan ports keep a budget of their own because the partitions' timing models still time their scan
pins. All paths between ``clk`` and ``pclk`` inside the block are bounded to one core period and have no hold check.

Resets
======

``rst_n`` and ``presetn`` are asserted without regard to either clock and released through two-flop synchronizers
inside the block. The interface document (Resets) gives what each reset clears.

* Each reset must be held low for at least four pclk periods, 40 ns or 45 clk cycles, with both clocks running.
* A pclk period must hold at least three clk periods for the reset rules to hold.
* A core reset clears the last flop at the fifth clk edge after ``rst_n`` is sampled low. After its release each
  partition clears its image in 256 cycles before it returns its credits, and STATUS.INIT_DONE then rises.
* An APB access that begins eight pclk periods or more after the later release is served. One that begins earlier may
  be refused with ``apb_slverr``.
* In test_mode the reset ports drive the logic directly.

Test
====

Scan
----

Every flop is a scan flop on one of 21 chains, stitched by placement. Shift runs at 10 ns on ``clk`` and ``pclk`` with
``test_mode`` and ``scan_en`` at 1. The clock gates' test pins follow ``scan_en``, so every gate is open during shift.
The scan flops have an inverting output, so a chain with an odd number of flops inverts between its ports.

.. list-table:: Scan chains (runs/29)
   :header-rows: 1

   * - Ports
     - Clock
     - Flops
     - Polarity
   * - ``[4q+3:4q]``, partition q (0 NW, 1 NE, 2 SW, 3 SE)
     - ``clk``
     - 1,895 on even chains, 1,896 on odd ones
     - even chains inverting, odd chains true
   * - ``[19:16]``
     - ``clk``
     - 1,273 each
     - inverting
   * - ``[20]``
     - ``pclk``
     - 90
     - true

The longest chain takes 1,896 shift cycles. Our own simulation shifted a pattern through every chain of both final
netlists and passed (runs/29).

Release 1.1's sector-blanking ECO, which runs on release 1.0's top at commit 7291140, adds 26 scan flops. In trials of its ECO all of them joined chain 17, which grew from 1,273
to 1,299 flops and changed its polarity (runs/23), and so they did in both routed runs on release 1.0's final top
(runs/25). The ECO's own log names the chain, and test patterns of release 1.0 do not carry over to it.

BIST over APB
-------------

March C- runs at speed on all 38 SRAM macros from the register file.

1. Clear CTRL.ENABLE and wait for STATUS.IDLE. IDLE waits until every update has left the partitions' queues and
   pipelines and every update credit is home.
2. Write 1 to BIST_CTRL.START (0x010). The write is refused with ``apb_slverr`` unless STATUS.IDLE is 1, CTRL.ENABLE
   is 0 and STATUS.BIST_BUSY is 0.
3. Poll STATUS (0x004) until BIST_DONE rises, about 20,500 clk cycles later (20,492 in the top bench, runs/29), set
   by the table macros.
4. Read STATUS.BIST_FAIL, then BIST_FAIL_BANKS (0x014, bit 8q + b for bank b of quadrant q) and BIST_FAIL_TOP (0x018,
   table macros in bits 3 to 0, spoke buffers in bits 5 and 4).
5. Every macro holds zero afterwards, so software loads the conversion table again before the next spoke.

The top of release 1.0 (5d15c94) does not set the walker's take pointer back to slot 0 with the intake's fill
pointer during BIST. After an odd number of spokes since the last core reset or BIST, the first spoke after BIST is
then never walked and IDLE stays 0 until a core reset. Software for that release applies a core reset after every
BIST, which sets both pointers to slot 0, and writes the registers again. The present RTL mends this (specification,
BIST).

Views
=====

``make handoff`` collects the views of one finished ``make signoff`` in ``build/handoff``, one folder per level. It
checks every input before the first copy and fails on a view that is missing or empty.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Corners or modes
     - Made by
   * - GDS, with the partition's layout merged into each copy
     - ravine_psc
     -
     - ``make top-finish``
   * - LEF abstract
     - psc_quadrant
     -
     - ``make quadrant-views``, from the routed database
   * - Liberty timing model
     - psc_quadrant
     - slow (SS, 0.63 V, 100 C), typ (TT, 0.70 V, 25 C), fast (FF, 0.77 V, 0 C)
     - ``make quadrant-views``, from the routed database
   * - netlist, and netlist with supply pins
     - both
     -
     - the flow's final stage, and the sign-off's export of the final database
   * - SPEF
     - both
     - SS, TT, FF
     - the sign-off's extraction of the final layout
   * - SDC
     - both
     - func and shift, one file each
     - ``make handoff``, from ``constraints/`` on the final database
   * - power and drop reports, node voltages and currents
     - both
     - TT
     - the sign-off's power and drop steps

``make quadrant-views`` writes each corner's timing model in an OpenROAD session of its own, with the extracted
parasitics and the built clock tree, and from constraints without port drivers, since a model would otherwise count
the driver's delay into every arc of the clock port. The slow session also writes the abstract. The kit has one set
of RC rules, so the three SPEF files hold the same extraction. Each mode's SDC is read into the final database with
the parasitics of all three corners, so that the port budgets refer to the mean clock arrival of the built tree, and
written out flat. The block's own LEF abstract and timing model are not among the views.

What was not checked
====================

* The SRAM views are typical only, so the block's timing at SS and FF rests on a 10% derate and not on SRAM models of
  those corners. The SRAM power is a fixed figure, so the power and the drop are estimates.
* The sign-off times the partitions through their timing models, which it does not compare with their layout. Our own
  flat timing check times both levels' final netlists and parasitics together, and it passed in func and shift at SS
  and FF (runs/29).
* The routed port registers lie at most 17.2 ps from the mean clock arrival at SS, 21.1 ps at TT and 27.5 ps at FF,
  against 44.45 ps allowed (runs/29).
* No chip bus was routed in the M6 stripes, so coupling between such a bus and the partition's wires beside the
  stripes was not analysed.
* The drop is static, with the bumps as ideal sources. Dynamic drop, current density, electromigration and the
  package were not analysed. The bump pads are the analysis's feed points and the block's pin shapes, not drawn pads.
* Scan was checked by shift simulation only. Capture, ATPG patterns and fault coverage were not checked.
* BIST ran in simulation on fault-free macro models and on models with one stuck-at, transition or coupling fault,
  in both levels' benches and gate simulations (runs/22, runs/29).
* The present block was built in runs/29. Its partition, built from an empty folder, came out byte for byte as in
  the clean ``make signoff`` of release 1.0 (runs/21), and its top was built once on it. The design before the closure
  commits was built twice from clean checkouts at the same thread counts, in runs/15 and runs/18, and gave the same
  databases. Other thread counts were not tried.

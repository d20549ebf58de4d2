Top closure: grid, tree-stage margins and the routed ECO
=========================================================

We took the top again from its floorplan with the grid changes of runs/11 (commit 0e958f3), and from its clock tree
with the margins below (commit f23a47d), then added the routed ECO (commit dd2aa71). The partition's views and GDS
are those of runs/08.

Routed repair
-------------

The routed repair that runs/10 left for the top was tried on the routed database of runs/10 first. It mended the
test_mode slew (13 buffers), the 5 ps setup miss and the hold misses (184 buffers), and then crashed the detailed
router in its third pass over the 349 rerouted nets::

   [ERROR DRT-1231] Pin u_raster_merge.g_side\[0\].g_slot\[0\].data\[11\]$_DFF_P_/D does not have access point

The top's route stage therefore ends with detailed routing again. Instead the tree stage repairs to 15 ps of setup
and 20 ps of hold margin (0 and 5 before), and lifts test_mode's case analysis for one slew repair, so that its net
is buffered before routing. The tree stage then reported setup +14.4 ps and hold +20.0 ps with 2,214 hold
buffers, and the worst clock-gate enable at +33.5 ps.

Routing
-------

Global routing had no overflow. Detailed routing reached 0 markers in its eighth pass, in 91 minutes at 8 threads.
The grid check cut 8 M6 strap ends beside partition pins, and none of the markers of runs/10 came back.

Routed ECO
----------

The first sign-off run of this layout failed two items beside its stale pending rows: two pins over the 320 ps slew
limit (``_24696_/B`` at 363 ps and ``_24663_/B`` at 327 ps, each fed by a BUFx2 over a long wire), and the port
registers at FF, where 24 spoke-intake input registers came 46.2 ps after the mean clock arrival of all registers
against 44.45 ps. The new stage ``make top-eco`` (``flow/ravine_psc/eco.tcl``) swaps cells for their SLVT twins,
which keep outline, pins and wires, so nothing is placed or routed again::

   ECO: place4867 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slew at _24696_/B
   ECO: place4871 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slew at _24663_/B
   ECO: clkbuf_leaf_73_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, late port registers at slow
   ...
   ECO: 229 port registers at slow, 33.1 ps from the mean of 5087 registers at worst
   ECO: 229 port registers at fast, 42.4 ps from the mean of 5087 registers at worst
   _24696_/B                             320.00  347.87  -27.87 (VIOLATED)
   [INFO FLW-0971] Routed ECO: 8 cells swapped for their SLVT twins.

The faster BUFx2 leaves ``_24696_/B`` 28 ps over its limit. A larger driver does not fit the placed outline, so
that pin needs a buffer before routing, in the tree stage's slew repair.

Results
-------

``signoff run signoff/ravine_psc.toml --record`` on the final layout after the ECO:

.. code-block:: text

   SIGNOFF FAIL ravine_psc (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack; open: electrical
   fail pending/*: nothing fails under the pending row ravine_psc:routing: remove the row   (so too drc, lvs, slack, ir)
   fail slew/func/SS: 1 pins over; worst _24696_/B 0.3479 ns (at most 0.32)
   setup/func/SS 0.008255 ns, s_axis_spoke_tdata[5] to u_spoke_intake.in_data[5]$_DFF_P_/D
   port_skew/func/SS/clk 0.033063 ns (at most 0.04445), 0 of 146 port registers over
   drop/VDD 0.92614 % (at most 1.6), 6.48 mV at u_quad_nw (74.068, 267.391)
   drop/VSS 0.83271 % (at most 1.6), 5.83 mV at clkbuf_leaf_53_clk_regs (230.904, 234.63)

.. list-table::
   :header-rows: 1

   * - figure
     - runs/10
     - this run
   * - setup, SS
     - -5.1 ps
     - +8.3 ps
   * - hold, FF
     - -8.1 ps (61 endpoints)
     - +0.2 ps
   * - pins over the slew limit
     - 52 (test_mode, 1.599 ns)
     - 1 (348 ps)
   * - port registers from the mean, FF
     - within the limit
     - 42.4 ps after the ECO (46.2 ps before), limit 44.45 ps
   * - router markers, DRC, LVS
     - 11 markers, 6 DRC, 1 short
     - 0, 0, clean
   * - drop, VDD and VSS
     - 2.88% and 1.38%
     - 0.93% and 0.83%
   * - engine drop at 1.25 times, own check
     - 4.17%
     - 1.73%
   * - standard-cell area
     - 4,179 um2
     - 4,444 um2

Own checks on this layout: scan shift and four-state reset pass at both levels, SLVT 1.69%, utilization 51.44%,
channels 10.068 um, M6 stripes and bumps (980 sources) pass, and IR passes at 12.08 mV for the engine. Flat timing
fails at SS in func mode by 15.9 ps on four spoke input paths (8.7 ps before the ECO), because it counts the port
budgets from the mean arrival of every register of the engine. Its hold and both shift runs pass.

Not checked
-----------

The top was not rebuilt on the partition of the clean run of runs/13, and no single run has built both levels.

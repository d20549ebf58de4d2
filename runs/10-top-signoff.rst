First full sign-off of the top
==============================

We ran ``signoff run signoff/ravine_psc.toml --record`` on the top's GDS of runs/09 with the signed-off partition's
views and GDS (commit f98bc00), then the groups that its configuration changed, each in a run of its own, and our own
checks. The top is not signed off.

Results
-------

.. code-block:: text

   SIGNOFF FAIL ravine_psc (not signed off): 21 passed; failed: crossings, routing, power, ir, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.005074 ns, u_raster_merge.column[4] to u_raster_merge.slot_valid[63]; 1 of 11023 endpoints
   fail hold/func/FF: -0.008143 ns, u_table_walker.table_row_q[5] to u_raster_merge.g_side[0].g_slot[19].data[2]/SI
   fail slew/func/SS: 52 pins over; worst _27059_/A1 1.599 ns (at most 0.32)
   fail rules/Short/M6: 5, VDD and bist_fail[27] at 233.327 54.736 um, ...
   PASS levels, gatesim, equiv, rtl, mutants, coverage, clocks, sdc, constrained, exceptions, grid, macros

   --only crossings (commit 40045fa):  PASS crossings 8 of 8 items passed
   --only power,ir (commit 40045fa):   PASS power, 182.9 mW on the run test=workload +pclk_ns=10
                                       fail drop/VDD: 2.8799 % (at most 1.6), 20.2 mV at clkbuf_3_4_0_clk_regs
                                       drop/VSS 1.3781 % (at most 1.6), 9.65 mV at clkbuf_leaf_53_clk_regs

Causes and fixes
----------------

* Crossings: the configuration listed no scheme for the APB bridge and the resets. The six entries now in
  ``signoff/ravine_psc.toml`` pass.
* Power: the bench's workload ran table loads over a 1 ns pclk, faster than its constraint. The power run now passes
  ``+pclk_ns=10`` and passes.
* Slew: the flow's mode holds test_mode at 0, so no step buffered its net, which reaches every reset multiplexer.
  The routed repair (``flow/common/route_repair.tcl``) now lifts that case analysis for slew repair alone.
* Setup and hold: a 5 ps setup miss in the merge's slot valid logic and 61 hold misses up to 8 ps at FF, which the
  routed repair also takes on.
* Routing, DRC and LVS: the strap ends of runs/09.
* Drop: 174.8 of the 182.9 mW are the partitions' and SRAMs' own, which the top's grid carries from the bumps to the
  partitions' M6 pins. VDD drops 2.88% in the spine's centre against the top's 1.6% share. VSS, whose bump pattern is
  the complement, drops 1.38%. With the partition's 0.455% the engine reads 3.34% at the virus power, 4.17% at 1.25
  times, against the 3% target. The spine needs denser M7 and wider M8 and M9 straps, which takes the top again from
  its floorplan.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition (4 chains of 1,890 and 1,891 flops)
     - PASS, 170 s
   * - scan shift, top (21 chains through the four partitions)
     - PASS, 1,123 s
   * - four-state reset, both levels
     - PASS
   * - SLVT share
     - PASS, 1.70% of 221,755 cells (partition 1.17%, top 5.83%)
   * - partition utilization
     - PASS, 51.44%
   * - channel width
     - PASS, 10.068 um widest
   * - M6 stripes
     - PASS at both levels
   * - bumps
     - PASS, 98 sources on all 49 bumps, supply pins only on the bump pads
   * - flat timing
     - FAIL, setup -5.1 ps at SS in func, hold -8.1 ps at FF in both modes, the top's own misses above
   * - IR at 1.25 times the virus power
     - FAIL, the top's full run has no power figure; by hand 4.17% for the engine on VDD

Not checked
-----------

The routed repair and the strap cuts have not yet been judged on a routed top, and no full run of the top has
passed power and crossings in the same run.

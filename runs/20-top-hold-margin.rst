Top hold after routing: the walker's scan paths
===============================================

Cause
-----

The top preview of runs/19 missed hold at FF by 2.9 ps in sign-off on two scan paths, from the walker's ungated
``upd1_valid[2]`` and ``upd0_valid[2]`` into its gated-clock ``table_read_data[5]`` and ``table_read_data[7]``. We
read the first path at global routing (the route stage's estimate, 5_1_grt) and in the sign-off report of the routed
layout:

.. list-table::
   :header-rows: 1

   * - upd1_valid[2] to table_read_data[5]/SI, FF
     - global route estimate
     - routed, sign-off extraction
   * - launch clock at the register (ungated branch, 16 buffers)
     - 312.3 ps
     - 285.3 ps
   * - clock to Q and one HB4 hold cell
     - 94.4 ps
     - 85.6 ps
   * - capture clock at the register (gated branch, 10 buffers and the clock gate)
     - 382.7 ps
     - 369.0 ps
   * - hold slack
     - +21.1 ps
     - -2.9 ps

Both branches come out faster once routed, but the deep ungated branch with its six balancing buffers loses 27 ps
and the gated branch only 14 ps. With the data path 9 ps faster as well, the path lost 24 ps between the estimate
and the routed wires, more than the 20 ps hold margin of the repair after global routing. The routed ECO's own
extraction put the worst hold at -12.9 ps before its swaps, and its SLVT leaves on the gated clock brought that to
-9.9 ps.

Fix
---

- The repair after global routing keeps 35 ps of hold (``flow/ravine_psc/grt_margins.tcl``, commit ff1f998). The
  tree stage and the other stages keep 20 ps.
- For a hold miss the routed ECO now climbs the capturing cell's clock branch from the leaf up to four more levels,
  the clock gate among them, and swaps each to its SLVT twin until the endpoint reaches the ECO's 2 ps target
  (commit 896954c).
- A faster clock buffer also launches its own registers earlier, so the ECO undoes a swap that leaves the design's
  hold shortfall (the sum of what the endpoints below its target lack) larger, as it already did for setup (commit
  ff1f998). On the routed database of runs/19 this guard changed nothing: the same seven leaf swaps were kept, and
  the shortfall fell from 34.8 ps.
- A routed hold repair with new delay cells was tried on that database in the routed ECO. It inserted one delay cell
  and marked 4 nets to route again, but detailed routing in a session of its own assigned tracks to every net again
  (286,425 guides) and started a full first pass, so we stopped it and left the ECO with swaps only.

The build
---------

We built the top of ff1f998 from synthesis in a scratch clone, on the partition of runs/17, whose flow files and RTL
equal those of this commit. The stages ran with ``make top-route`` at 8 threads. After routing we ran the routed ECO
twice on the same routed database, first as of ff1f998 and then as of 896954c, each followed by the finish stage and
the sign-off's timing checks. The full sign-off ran on the second. This is one build, not a clean ``make signoff``.

Global routing with the new margin::

   repair_timing -setup_margin 15 -hold_margin 35 -repair_tns 100 -verbose
   [INFO RSZ-0032] Inserted 3966 hold buffers.
   Total          5004845        461891            9.23%             0 /  0 /  0

The tree stage had inserted 1,691 hold cells at its 20 ps margin. Detailed routing ended with no markers after ten
passes, and the route stage took 96 minutes. At global routing the two paths of runs/19 stood at +42.6 and +58.1 ps,
and the worst hold endpoint at +25.9 ps (``u_sweep_control.timer[2]``, which its repair could not lift further).

The routed ECO as of ff1f998 found one endpoint still short, on a path that runs/19 did not show::

   ECO: worst hold -9.8 ps at fast, shortfall 11.8 ps before the swaps
   ECO: clkbuf_leaf_42_u_table_walker.gated_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, hold at u_table_walker.table_read_data[0]$_DFF_P_/SI
   ECO: worst setup 16.0 ps at slow, worst hold -6.1 ps at fast
   FAIL  slack        34 of 36 items passed, 139 s
           fail hold/func/FF: -3.9e-05 ns (at least 0), scan_in[17] to u_table_walker.table_read_data[0]$_DFF_P_/SI; 1 of 11022 endpoints miss, by 3.9e-05 ns in all

``scan_in[17]`` enters at the mean clock arrival and reaches the first register of its chain, on the walker's late
gated branch, through one HB4 delay cell. The global-route estimate gave that cell 10.9 fF of load, the ECO's
extraction of the routed wire 6.0 fF, and the path's data delay fell from 94 to 67 ps. The ECO as of 896954c then
swapped the branch above the leaf::

   ECO: clkbuf_2_0__f_u_table_walker.gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold at u_table_walker.table_read_data[0]$_DFF_P_/SI
   ECO: clkbuf_1_0_0_u_table_walker.gated_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, hold at u_table_walker.table_read_data[0]$_DFF_P_/SI
   ECO: clkbuf_0_u_table_walker.gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold at u_table_walker.table_read_data[0]$_DFF_P_/SI
   ECO: u_table_walker.u_gate.u_icg ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, hold at u_table_walker.table_read_data[0]$_DFF_P_/SI
   ECO: 229 port registers at slow, 42.0 ps from the mean of 5092 registers at worst
   ECO: worst setup 16.0 ps at slow, worst hold 1.0 ps at fast
   PASS  slack        36 of 36 items passed, 210 s
   figures: period_ns=0.889 setup_slack_ns=0.016042 hold_slack_ns=0.001629

The worst hold in sign-off is now ``rst_n`` into the core reset synchronizer in shift mode (+1.6 ps). The port path
of ``scan_in[17]`` stands at +6.7 ps in func mode.

.. list-table::
   :header-rows: 1

   * - figure, routed top
     - runs/19 (3bfcb25, preview)
     - this build, ECO of ff1f998
     - this build, ECO of 896954c
   * - hold cells added after global routing
     - 195
     - 3,966
     - 3,966
   * - worst hold by the ECO's extraction, before and after its swaps
     - -12.9 and -9.9 ps
     - -9.8 and -6.1 ps
     - -9.8 and +1.0 ps
   * - worst hold at FF in sign-off
     - -2.9 ps
     - -0.04 ps
     - +1.6 ps
   * - worst setup at SS, the ECO's extraction
     - +2.8 ps
     - +16.0 ps
     - +16.0 ps
   * - port registers from the mean, SS and FF, the ECO's extraction
     - 28.5 and 29.8 ps
     - 30.6 and 28.6 ps
     - 42.0 and 29.1 ps
   * - Vt swaps in the ECO
     - 13
     - 3
     - 7

Sign-off
--------

The full sign-off then ran on the routed ECO of 896954c with ``--record``. It passed every group but one::

   PASS  slack        36 of 36 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 664 s
   PASS  drc          3 of 3 items passed, 2221 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail psc_quadrant: no run of its own has judged this GDS; see 'signoff help levels'

The partition's own sign-off had not run in this build folder, so the top also counted the partitions' power from
Liberty alone (27.9 mW in all). We then ran the partition's sign-off there (``SIGNOFF PASS psc_quadrant: 29
passed``, the views of runs/17) and the top's power, drop and levels checks again with ``--record``::

   PASS  power        4 of 4 items passed, 286 s
           note: each psc_quadrant counts with the 31.03 mW of its own run
   PASS  ir           2 of 2 items passed, 480 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=151.98

The partition's release bars also ran on the views of runs/17, in the first build folder, where no lock was copied::

   SIGNOFF PASS psc_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` now holds the top's figures of this build, with the power of that second run. The top's drop at
152 mW is 0.843% on VDD (5.9 mV at ``clkbuf_leaf_39_clk_regs``) and 1.080% on VSS (7.56 mV at ``wire6280``, a
repeater of the partitions' branch), against 1.6%. ``make scan-shift`` passed on both final netlists and the
four-state reset check passed. The release bars ran on the top as well and failed only on the same levels item.

.. list-table::
   :header-rows: 1

   * - top figure in runs/signoff.csv
     - as recorded before, at fcb06b9
     - this build
   * - virus power with the partitions
     - 183.0 mW (640-cycle minimum interval)
     - 152.0 mW (11,264 cycles)
   * - standard-cell area
     - 4,444 um2
     - 4,755 um2
   * - synthesized cells
     - 20,942
     - 21,106
   * - setup at SS and hold at FF
     - +8.3 and +0.2 ps
     - +16.0 and +1.6 ps
   * - wire length
     - 264,901 um
     - 267,599 um

Our flat timing check, which reads both levels' final netlists and parasitics in one session, fails hold on port
paths, where sign-off at the top passes them::

   FAIL flat timing func fast: setup WNS 203.9 TNS 0.0, hold WNS -2.3 TNS -2.3 ps
   func fast hold: WNS -2.3 ps, TNS -2.3 ps, worst path scan_in[17] -> u_table_walker.table_read_data[0]$_DFF_P_/SI
   FAIL flat timing shift slow: setup WNS 5815.3 TNS 0.0, hold WNS -3.3 TNS -3.3 ps
   shift slow hold: WNS -3.3 ps, TNS -3.3 ps, worst path rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   FAIL flat timing shift fast: setup WNS 6241.8 TNS 0.0, hold WNS -7.4 TNS -9.7 ps
   shift fast hold: WNS -7.4 ps, TNS -9.7 ps, worst path rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   PASS flat timing func slow: setup WNS 9.7 TNS 0.0, hold WNS 18.8 TNS 0.0 ps

The ports' delays count from the mean clock arrival at the
registers. In the flat session that mean takes in the partitions' registers, so the reference moves, and the two
port paths into late top registers (the walker's gated branch and the core reset synchronizer) lose the few ps they
had in sign-off. The other own checks that ran passed: SLVT share 1.36% of 224,442 cells, partition utilization
50.86%, widest channel 10.068 um, M6 stripes free, 980 bump sources. The IR split check was not run on the
corrected top figures, since it reads only a full sign-off run.

What failed and what is next
----------------------------

- The flat check's hold misses on ``scan_in[17]`` (func at FF) and ``rst_n`` (shift at SS and FF) are open. A clean ``make signoff`` of
  this commit would fail on them. The cause is that these ports enter at the mean clock arrival and end on registers
  that sit far after it. The fix belongs in the tree or the scan order, not in the margin: bring the walker's gated
  branch nearer to the mean (it sits about 60 ps after it at FF), or begin each chain on a register near the mean.
- The flow reads the constraints with no mode, and there ``rst_n`` has a false path for hold, as in func mode. The
  shift mode's hold from ``rst_n`` into the synchronizer is therefore never repaired by the flow, and stood at +1.6
  ps in sign-off by chance. The flow's own mode should keep that hold check.
- The release bars on the top failed only on the levels item of this build folder, as the full sign-off did.


Also unchecked
--------------

- This is a build of the closure commits with the new margin, not the clean ``make signoff`` that release 1.0
  needs. The partition was not rebuilt: its views are those of runs/17.
- Moving the walker's gated branch earlier took the port registers at SS from 30.6 to 42.0 ps from the mean by the
  ECO's extraction, against the bar of 44.45 ps.
- The global-route estimate overstates the load of short wires, so its hold figures flatter paths with little logic.
  The 35 ps margin and the ECO cover the paths that the top's sign-off sees; a routed repair with new cells would cover them by
  measurement, but it needs detailed routing in the route stage's own session, which crashed on this design in
  runs/12.

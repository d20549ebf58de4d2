Partition clock tree, routing and routed repair
===============================================

The trial tree of the placed partition had missed setup at the bank clock-gate enables by 155 ps, and its hold
repair on scan paths had not converged. This run takes the partition from synthesis to GDS with the fixes below and
judges it with the full sign-off run.

Cause and fix
-------------

* Each bank gate drives about 715 registers, so the tree builder puts it at the root of its branch, about 210 ps
  ahead of the registers. Its enable came from the request logic of the update queues, the readout and the sweeper.
  The bank's read stage now runs on the free clock, and the gate's enable is built from the bank's own stage
  registers only (``rtl/psc_bank.sv``). The gate opens one cycle after an issue, which is when the access stage
  first needs it.
* The tree is estimated with M5 wires (19 mohm/um against the platform's 51) and built from BUFx12f. The
  constraints are read again after the tree with propagated clocks, and the HB delay cells are freed for hold repair.
* In the flow's own mode scan_en has no outside share of the period, because shift runs at 10 ns. The gates' SE
  pins, clocked early, no longer draw setup repair.
* After detailed routing a few long nets broke the Liberty slew limit (a BUFx10 driving 167 loads) and the bank
  factor select missed setup by 10.6 ps. The route stage now ends with a routed repair
  (``flow/psc_quadrant/route_repair.tcl``). It reads parasitics extracted in a session of its own, because
  extraction drops the router's patches, repairs slew, setup and hold, lets only new and resized cells move, and
  routes again only the nets whose pins changed.

Runs
----

``make quadrant-finish`` from a clean build at commit 5ab8d2e, six threads, 88 minutes, 57 of them in detailed
routing. The routed repair was developed on that run's routed database and then applied to it, in its final form at
commit f98bc00 plus the line that bars the platform's cells again, exactly as the hook now runs it. The repaired
database went through the flow's fill, report and GDS steps, and ``make quadrant-views`` wrote the views from it.

Two attempts at the repair failed before it worked. Extraction in the repair session dropped the router's patches,
so the router found broken nets. Then the repair session had no barred cells, and slew repair picked HB1 delay cells
whose edges cost 55 ps. Both are fixed in the hook.

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L
   -113.12 target latency g_bank[5].u_bank.u_clock_gate.u_icg/CLK ^   (321.50 at its registers)
   after the tree and repair:  wns max -0.67  worst slack min -1.23
   global route: 0 overflow on M2 to M6 (M2 42.9%, M3 47.4%), setup -2.1 ps
   detailed route: 24,886 violations after the first pass, 0 after the ninth, 57 minutes
   sign-off before the routed repair: FAIL slack (setup -10.6 ps, 5 endpoints), electrical (103 pins over 320 ps)
   routed repair: 3 buffers for slew, 9 cells to SLVT for setup, 4 hold buffers, 58 nets routed again, 0 violations
   SIGNOFF PASS psc_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD 0.455 % (at most 0.5), 3.18 mV at delaybuf_37_clk
   drop/VSS 0.43414 % (at most 0.5), 3.04 mV at clkbuf_2_3_0_g_bank[2].u_bank.gated_clk
   total 38.95 mW on the run test=workload, mode func, corner TT
   setup/func/SS 0.00364 ns, u_sweeper.pass_rev[0] to g_bank[3].u_bank.pixel_factor[65]
   hold/func/FF 0.005421 ns, g_bank[0].u_bank.write_word[23] to g_bank[0].u_bank.u_sram.u_macro/wd_in[23]

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial tree (placed database)
     - routed, before repair
     - routed, after repair
   * - setup WNS at SS (ps)
     - -155
     - -10.6
     - +3.6
   * - hold WNS at FF (ps)
     - not converged (2,291 endpoints)
     - +3.7
     - +5.4
   * - slew over the Liberty limit
     - not judged
     - 103 pins
     - none (worst 305 ps against 320)
   * - port register skew at SS (ps)
     - not judged
     - 19.1
     - 19.3

The bank SRAMs sit on the tree builder's macro tree, balanced by a chain of delay buffers to about 177 ps at SS,
ahead of their input registers at about 285 to 320 ps, as the SRAM hold plan wants. The chain costs clock power.

Not checked here
----------------

* The routed repair has not yet run inside a clean build's route stage, so a clean ``make quadrant-finish`` may
  route its repaired nets differently.
* The setup margin is 3.6 ps on the factor select from ``u_sweeper.pass_rev``, which fans out to all eight banks.
  A register copy of the pass revolution in each bank would give back about 100 ps, and is left for a later change.

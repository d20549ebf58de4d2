Top preview with the closure commits
====================================

The run
-------

We built the top of commit 3bfcb25, which carries every closure change (RTL, the partition's own bench and the tree
of runs/16), in a scratch clone with the partition of runs/17. To start before that partition was routed, synthesis
and placement ran on views written from its tree-stage database, and its final views replaced them before the top's
tree stage. The stages then ran one by one with the flow's own commands at 8 threads. Detailed routing stood still for
about 40 minutes while the clean run of runs/18 routed its top. This run is therefore not a clean ``make signoff``,
and its figures are a preview of the next one.

Results
-------

Tree stage and global routing::

   [INFO FLW-0939] Register tree delayed by 1 buffers to 519.2 ps at the slow corner.
   [INFO FLW-0944] Delay buffer delaybuf_u_quad_ne6302 sized to BUFx4_ASAP7_75t_L: 3.2 ps from the registers at the worse corner.
   Total          5030276        464233            9.23%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 195 hold buffers.

The routed ECO (``flow/ravine_psc/eco.tcl``) on the routed database::

   ECO: 229 port registers at slow, 28.5 ps from the mean of 5092 registers at worst
   ECO: 229 port registers at fast, 29.8 ps from the mean of 5092 registers at worst
   ECO: clkbuf_leaf_42_u_table_walker.gated_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, hold at u_table_walker.table_read_data[0]$_DFF_P_/SI
   ECO: worst setup 2.8 ps at slow, worst hold -9.9 ps at fast
   [INFO FLW-0971] Routed ECO: 13 cells swapped for their Vt twins.

.. list-table::
   :header-rows: 1

   * - figure, routed top
     - runs/18 (fcb06b9)
     - this preview (3bfcb25)
   * - port registers from the mean, SS and FF
     - 37.0 ps and 43.3 ps
     - 28.5 ps and 29.8 ps
   * - worst setup after the ECO, SS
     - +10.4 ps
     - +2.8 ps
   * - worst hold after the ECO, FF
     - +1.1 ps (table address pins)
     - -9.9 ps (scan shift into the table read data registers)
   * - Vt swaps in the ECO
     - 8
     - 13
   * - overflow at global routing
     - 0
     - 0

The tree of runs/16 brought the port registers 13.5 ps nearer to the mean at FF, and the table address pins are no
longer among the hold misses. A new hold miss appeared after routing on the scan-shift paths into the walker's table
read data registers, whose leaves sit on the walker's gated clock. The tree stage had repaired them with its 20 ps
hold margin, and the ECO's faster leaves left 9.9 ps by its own extraction. This miss is the next work: it has to be
closed at its cause before the clean run of the closure commits.

The sign-off command then ran on the preview's final databases. By the time of this record it had given::

   FAIL  slack        34 of 36 items passed, 147 s
           fail hold/func/FF: -0.002941 ns (at least 0), u_table_walker.upd1_valid[2]$_SDFF_PN0_/QN to u_table_walker.table_read_data[5]$_DFF_P_/SI; 2 of 11022 endpoints miss, by 0.004184 ns in all
   FAIL  macros       14 of 15 items passed, 182 s
           fail lef/psc_quadrant: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   PASS  gatesim      24 of 24 items passed, 570 s
   PASS  power        4 of 4 items passed, 692 s
           note: each psc_quadrant counts with the 31.03 mW of its own run
   PASS  lvs          7 of 7 items passed, 747 s

and passed every other group that had ended (placement, size, structure, design, crossings, grid, parasitics,
equivalence, electrical, corners, bench, coverage, clocks, constraints, exceptions, SDC, RTL and routing). The hold
miss by the sign-off's extraction is 2.9 ps on two endpoints. The LEF difference comes from this preview's shortcut:
its floorplan read the partition's early abstract, and a clean run reads only the final one. The four-state reset
check on the preview's netlists passed.

What went unchecked
-------------------

- The preview's sign-off had not finished its drop, DRC and mutant groups before this record, so its verdict, drop
  and the top's power figure are not given here.
- The ECO's figures come from its own extraction of the routed database (``flow/common/extract.tcl``), not from the
  sign-off's.
- The top's figures in ``runs/signoff.csv`` are still those of runs/15 and runs/18, apart from the bench figures. The
  top's virus power falls with the new minimum interval and the partition's 31.03 mW, so they must be recorded again
  before the clean run of the closure commits, or its ``record`` check fails.

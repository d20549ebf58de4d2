Top tree: partitions at both corners, spread delay buffers, tighter leaf clusters
===================================================================================

Cause
-----

The clean run of runs/15 met its targets with little room, and reading its tree stage showed four causes.

- The partitions' branch was a BUFx24 root at the clock port, one BUFx16f trunk at the centre of the four partition
  pins and a leaf at each pin, with 205 um of wire to the trunk and 127 to 171 um from the trunk to the leaves.
  Wire delay hardly changes between corners, while the register tree and the partitions' own tree are cells, so a
  branch balanced at SS came late at FF. The centre of the pins lies on a table macro, so the trunk was legalized
  into the east gap, and the west partitions came 27 ps after the east ones.
- The clock port drove the register tree's root in the middle of the spine over 166 um of wire. Every branch on the
  port net was measured about 30 ps slow until the first delay buffer took that wire, which misled the delay count.
- The 20 delay buffers of the SRAM branches stood together at the clock port. The top's worst VSS node in runs/15
  (``wire6313``) was in fact a repeater of the partitions' branch in the east channel at (231.7, 120.2) um, found by
  ``scripts/ir_hot_spots.tcl``, not one of these buffers.
- Sink clustering (at most 20 registers, 50 um) put outlying registers into far clusters. ``clkbuf_leaf_73_clk_regs``
  at (163, 13) um drove the spoke input registers at the die's south edge together with
  ``bist_fail_banks_north[27]`` 50 um away and ``u_spoke_intake.write_valid`` 75 um away, with a leaf delay of
  113 ps at FF, and ``bist_fail_banks_north[17..23]`` hung on a leaf 74 um from its branch point. The tree stage's
  hold repair then worked on one endpoint for 590 of its report rows::

     0 |       0 |       0 |            0 |    +0.0% | -128.582 | -49439.230 | u_spoke_intake.in_data[11]$_DFF_P_/D
    70 |       0 |     135 |            0 |    +0.0% | -83.345 | -44698.539 | bist_fail_banks_north[27]$_DFF_P_/SI

- The table branch aimed 60 ps ahead of the mean of its driving registers. The BIST address registers sit on an
  early leaf and reach the table pins through two gates, and the routed table clock came 6 ps after them at FF, so
  the routed ECO had to mend table address hold to +1.1 ps.

Fix
---

Commit 3f4a8af changes the tree hook (``flow/ravine_psc/cts.tcl``) and the tree builder's arguments:

- A BUFx16f at the clock port drives the register tree's root, so that every branch is measured on the port net
  that it keeps.
- Each partition gets delay buffers of its own at the input of its leaf buffer, beside its pin. The count is chosen
  against the top's registers at both corners, the worse error deciding, and the last buffer is sized (BUFx2 to
  BUFx6f) to the nearest balance.
- The SRAM branches' delay buffers stand evenly along their route from the port, north in a gap between the table
  macros. The table branch also keeps 30 ps ahead of its earliest driving register.
- Leaf clusters hold at most 12 registers within 20 um (``-sink_clustering_size 12 -sink_clustering_max_diameter
  20``).

Results
-------

Stage runs of the top through global routing on the databases of runs/15 (the same netlist and placement), at 8
threads. The figures before the fix come from the tree stage of runs/15 and our probe of it. The hook's own report
after the fix::

   group          pins  target_ss arrival_ss arrival_ff    lead_ff  delays
   registers      5087          -      519.3      346.0          -       1
   tables            4      401.4      392.6      245.6      100.4       6
   buffers           2      439.5      451.1      259.9       86.0      12
   partitions        4      280.6      278.4      195.8      150.2       6

   Partition registers against the top's register mean, model insertion midway, ps:
   u_quad_ne/clk     -1.3 at the slow corner     -1.8 at the fast corner
   u_quad_nw/clk     -2.8 at the slow corner     +4.2 at the fast corner
   u_quad_se/clk     -1.7 at the slow corner     -2.2 at the fast corner
   u_quad_sw/clk     -3.0 at the slow corner     +4.0 at the fast corner

   Port registers against the top's register mean, ps:
   slow    66 registers, earliest +6.5, latest +15.3
   fast    66 registers, earliest +3.2, latest +13.2

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - before (runs/15)
     - after
   * - partition registers against the top's, east and west, SS
     - -3.5 and +23.2 ps
     - -1.3 and -3.0 ps
   * - partition registers against the top's, east and west, FF
     - +5.0 and +29.0 ps
     - -1.8 and +4.2 ps
   * - register tree mean at SS
     - 506.7 ps
     - 519.3 ps
   * - registers against their mean at SS, 1st and 99th percentile, latest
     - -71, +129, +156 ps
     - -73, +59, +66 ps
   * - BIST result registers against the mean at SS, latest
     - +153 ps
     - +25 ps
   * - worst hold endpoint when the tree stage's repair starts, and the endpoint it dwells on
     - -128.6 ps, -83.3 ps for 590 rows
     - -87.1 ps, -26.4 ps for 444 rows
   * - hold buffers after the tree stage
     - 5,841
     - 5,785
   * - table clock at SS, its lead at FF over the registers' mean
     - 413.2 ps, 62.7 ps
     - 392.6 ps, 100.4 ps
   * - delay buffers within 10 um of the clock port
     - 22
     - 2 (the port buffer and the register tree's delay buffer)
   * - global routing: overflow, setup after repair, hold endpoints repaired
     - 0, +15.1 ps, 188
     - 0, +15.7 ps, 180

The register spread and the BIST result registers are read by our probe of the tree stage with the placement
estimate, whose absolute arrivals differ from the hook's by a constant; the table gives them against the mean.

What went unchecked
-------------------

- These are tree-stage and global-route figures on the old netlist. The detailed route, the routed ECO, sign-off
  and IR of the changed tree come with the next full run, which also carries the RTL changes of the closure work.
  The port-register skew, the hold at FF on the table pins and the drop at the former ``wire6313`` are judged there.
- The hold repair still reports one endpoint for hundreds of rows, because it works through some 6,700 scan-shift
  endpoints and names the worst one left. The worst is now -26 ps instead of -83 ps.
- The register tree's mean came 12.6 ps later than before, since every partition now meets it at both corners.
- Trials that were not kept: chains of BUFx12f every 40 um along every branch (partitions 50 ps later and 92 chain
  buffers), and delay buffers spread along the partitions' common trunk (one BUFx4 over 90 um of wire took 46 ps).

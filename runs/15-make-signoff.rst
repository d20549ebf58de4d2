make signoff to the end
=======================

The run
-------

We ran ``make signoff`` on a fresh clone of commit 39e88c4 with an empty build folder. While the partition was
built we moved the clone to e613af0, whose tree hook and slew margin (runs/14) the top's stages then used, and while
the top was routed to 7658668, whose ECO then ran. Both moves change only the top's flow files, so the run equals a
clean run of 7658668. The partition's views came out byte for byte as in the clean run of runs/13.

A preview of the top, built in another folder from the same views and commit, had reached sign-off 40 minutes
earlier. Its routed database was the same as the clean run's (the route stage's database hash d099eeeb in both).
Its sign-off missed setup by 8.4 ps on two spoke inputs and hold by 3.4 ps on eight table address pins at FF::

   fail setup/func/SS: -0.008385 ns (at least 0), s_axis_spoke_tdata[7] to u_spoke_intake.in_data[7]$_DFF_P_/D
   fail hold/func/FF: -0.00343 ns (at least 0), u_table_bist.mem_address[2]$_DFF_P_/QN to
        u_table_walker.g_table[3].u_table.u_macro/addr_in[2]; 8 of 11012 endpoints miss

The setup miss came from the ECO itself. Its SLVT leaf for the port registers that come late at FF,
``clkbuf_leaf_73_clk_regs``, also clocks the spoke input registers, and with it they came 51 ps before the port
reference at SS. The hold misses ran through SLVT AND2 cells from the memory BIST's address, and the table clock came
only 8 ps after that register at FF. We held the clean run after detailed routing for about 10 minutes, until the
ECO (``flow/ravine_psc/eco.tcl``) undid leaf swaps that cost setup and mended hold and setup by Vt twins (7658668).
On the preview's database it gave::

   ECO: clkbuf_leaf_73_clk_regs back to BUFx16f_ASAP7_75t_L
   ECO: _24545_ AND2x2_ASAP7_75t_SL to AND2x2_ASAP7_75t_L, hold at u_table_walker.g_table[3].u_table.u_macro/addr_in[2]
   ECO: clkbuf_tables_3 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, hold at u_table_walker.g_table[3].u_table.u_macro/addr_in[2]
   ECO: worst setup 10.4 ps at slow, worst hold 1.1 ps at fast
   [INFO FLW-0971] Routed ECO: 8 cells swapped for their Vt twins.

The clean run's ECO printed the same lines.

Results
-------

.. code-block:: text

   == quadrant-build: passed in 5942 s
   == quadrant-views: passed in 90 s
   == quadrant-signoff: passed in 757 s
   SIGNOFF PASS psc_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-build: passed in 6062 s
   == reset-x-check: passed in 291 s
   == top-signoff: FAILED in 1139 s
   SIGNOFF FAIL ravine_psc (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
   == scan-shift: passed in 1197 s
   == checks: passed in 1165 s
   signoff: 7 passed, 1 failed (top-signoff)

The top's electrical group failed on one item only::

   electrical pending/* fail nothing fails under the pending row ravine_psc:electrical: remove the row

The slew pin that the row named passed, after the 20% margin of the repair after global routing. We removed the
row (7da88e2) and ran ``signoff run signoff/ravine_psc.toml --out build/signoff-rerun/ravine_psc`` on the same final
databases::

   SIGNOFF PASS ravine_psc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - top of runs/12 (stage builds)
     - clean run (7658668)
   * - setup, SS
     - +8.3 ps
     - +3.0 ps, ``s_axis_spoke_tdata[7]`` to ``u_spoke_intake.in_data[7]``
   * - hold, FF
     - +0.2 ps
     - +1.1 ps, BIST address to the table address pins
   * - slew
     - 1 pin over, 348 ps
     - none over 320 ps
   * - port registers at FF, from the mean
     - 42.4 ps
     - 43.3 ps (at most 44.45 ps)
   * - drop, VDD and VSS
     - 0.926% and 0.833%
     - 0.926% and 1.084%
   * - flat timing, setup at SS
     - -15.9 ps
     - +0.4 ps
   * - flat timing, hold at FF
     - +0.2 ps
     - +1.1 ps
   * - cell area
     - 4,444 um2
     - 4,452 um2

Not checked
-----------

The run is one build of each level. We did not run it again to see the figures repeat, beyond the partition's
views, which matched runs/13. The ECO's aim of 2 ps of hold was reached on all but one endpoint, which ended at
1.1 ps.

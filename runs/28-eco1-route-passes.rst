Route passes of the sector-blanking ECO: markers that come back
===============================================================

Cause
-----

The run of e78be70 stopped with FLW-0977 after fourteen route passes (runs/27). From the ninth pass the scratch
router left one short on M2 between two kept nets, ``_12036_`` and ``net5422``, at the pins of ``_25872_``
(OA211x2) and its neighbours. Both nets were routed again in every pass, with all wires round them held, and the
short came back in the same box each time. The two nets had lost their wires beside an earlier violation, and the
tracks that their start route used were no longer free.

The checks of the routed wires in a fresh session also converge slowly. Each check finds new corners beside other
kept wires, and the count of the ECO's nets at violations falls by about half per check, then slows near the end.

Fix
---

- bb9446e: a router marker that comes back in the same place routes again the signal nets of the cells within
  0.5 um of it and the nets with a wire there (48 nets at that short). Clock nets stay.
- cd208b9: the limit is twenty-four passes in place of fourteen.
- 7c4610b: where a check finds the same ECO nets at violations after they were routed again, the nets within
  0.5 um of those markers are routed again with them once, before the nets are left to sign-off. The layout
  scripts also run from a copy in the work folder (see below). The one run of 7c4610b was stopped in its
  thirteenth pass, before that step could act.

Runs
----

All runs are ``make eco1-layout`` on release 1.0's top. The first four ran side by side in pairs, at 8 and at 6
threads.

.. code-block:: text

   bb9446e, 8 threads (build/ravine_psc_eco1_run4a)
   ECO: pass 2, 154 violations in the check of the routed wires, 71 of the ECO's nets at them.
   ECO: pass 5, 85 violations in the check of the routed wires, 34 of the ECO's nets at them.
   ECO: pass 8, 60 violations in the check of the routed wires, 12 of the ECO's nets at them.
   ECO: pass 10, 1 router markers as in the pass before, 48 nets with cells or wires within 0.5 um of them are routed again too.
   ECO: pass 11, 50 nets routed, 2 violations.
   ECO: pass 12, 65 violations in the check of the routed wires, 12 of the ECO's nets at them.

   cd208b9, 6 threads (build/ravine_psc_eco1_run5b)
   ECO: pass 7, 66 violations in the check of the routed wires, 18 of the ECO's nets at them.
   ECO: pass 9, 1 router markers as in the pass before, 48 nets with cells or wires within 0.5 um of them are routed again too.
   ECO: pass 14, 53 violations in the check of the routed wires, 1 of the ECO's nets at them.
   ECO: pass 15, 52 violations in the check of the routed wires, 0 of the ECO's nets at them.

   cd208b9, 8 threads (build/ravine_psc_eco1_run5a)
   ECO: pass 17, 53 violations in the check of the routed wires, 1 of the ECO's nets at them.
   ECO: pass 18, 53 violations in the check of the routed wires, 1 of the ECO's nets at them.
   [WARNING FLW-0955] ECO: the same 1 nets stay at violations after they were routed again, they are left to sign-off's check of the routes: _13756_
   ECO: routed, round 2 setup at slow: new and touched endpoints 11.9 ps (...response_read_data_held[6]...), design 11.9 ps
   ECO: routed, round 2 hold at fast: new and touched endpoints 11.3 ps (u_spoke_intake.saved_count[4]...), design 0.7 ps

In both runs that reached it, the marker that came back was cleared in the next pass once the nets round it were
routed again. The run of cd208b9 at 6 threads closed its first round with no corner at the ECO's nets after
fifteen passes. At 8 threads the same commit left ``_13756_`` at a corner with the kept net ``_07514_`` on M3
(18 nm across, 3 nm along) through two checks. That run's second round routed 14 nets in three passes with no
violation left, and its fresh session read +11.9 ps of setup at SS and +11.3 ps of hold at FF on the new and touched
endpoints.

The run of cd208b9 at 8 threads printed the same counts as the run of bb9446e at 8 threads through the twelfth
pass, line for line. The run of 7c4610b at 8 threads, beside a CI run, did not: its first check found 150
violations and 68 ECO nets against 154 and 71. We stopped it in its thirteenth pass to land, with its checks at
68, 39, 21, 13 and 8 ECO nets and a marker that came back in its sixth pass (53 nets routed again).

Results
-------

.. list-table:: First routed round, by the ECO's own log
   :header-rows: 1

   * - run
     - passes
     - ECO's nets at violations by check
     - end
   * - e78be70, 8 threads (runs/27)
     - 14
     - 71, 36, 21
     - FLW-0977, short between two kept nets from pass 9
   * - bb9446e, 8 threads
     - 12 when stopped
     - 71, 34, 12, 12
     - stopped in pass 13 for cd208b9
   * - bb9446e, 6 threads
     - 7 when stopped
     - 64, 33, 17
     - stopped in pass 8 by mistake, together with its pair
   * - cd208b9, 6 threads
     - 15
     - 65, 38, 18, 10, 4, 1, 0
     - converged, then stopped by the edit of the script
   * - cd208b9, 8 threads
     - 18
     - 71, 34, 12, 12, 9, 4, 1, 1
     - FLW-0955 on one net, second round clean, then stopped by the edit of the script

What failed or went unchecked
-----------------------------

- Both runs of cd208b9 stopped in the ECO script after their route passes, with STA-0341 and an unknown command.
  The flow reads its script command by command as it runs, and the checkout's ``eco1.tcl`` was edited in place
  while they ran. Neither wrote ``5_5_eco1.odb``. 7c4610b copies the scripts into the work folder before a run.
- The stop of the bb9446e pair matched the wrong run by process name and ended the 6-thread run in its eighth pass.
- No finish steps, GDS or sign-off ran on any of these runs, so the ECO level still has no SIGNOFF PASS. The step
  of 7c4610b for nets that stay at the check's violations has not acted in a run.
- The main session's slew report after the routed rounds lists tap nets up to 347 ps (``sector_blank_215/B``). It
  reads the main session's parasitics. The routed slew stage, which extracts first, read one net over the limit in
  the run of 30f34f4, by 0.14 ps, and has not run on these databases.

Whole-design hold at FF
-----------------------

The +1.0 ps of runs/27 is a port path from ``m_axis_raster_tready`` to ``u_raster_merge.m_axis_raster_tlast`` in
the flow's mode, which takes inputs 15 ps ahead. We timed it at FF alone, with one corner loaded, on the database of
30f34f4 with its extraction and on release 1.0's final top with its own SPEF. The data path is the same to 0.1 ps.
The capture clock moved from 365.7 ps to 370.0 ps, and the slack from +5.2 ps to +1.0 ps. That flop hangs on
``clknet_leaf_69_clk_regs``, which took no new flop and was not routed again. Two different extractions stand
behind the two figures, so part or all of the shift may be the extraction's. We did not find the cause. The ECO's
own fresh session of the 8-thread run of cd208b9 read +0.7 ps for the whole design after its second round.

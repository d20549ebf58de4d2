First sign-off of the routed sector-blanking ECO
================================================

Cause
-----

The ECO of cabacb6 (runs/25) had stopped in its finish steps. We ran ``do-finish`` and ``do-gds`` of its build
folder again, with the same flow command as ``make eco1-layout``, and signed the result off with ``signoff run
signoff/ravine_psc_eco1.toml --record``. The run took about 50 min. Of its checks, 27 passed, among them equiv and rtl
against the patched RTL, gatesim, mutants, coverage, frozen, goals, power, ir and lvs. Three failed.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 168 s
           fail hold/func/FF: -0.000359 ns (at least 0), u_apb_regs.sector_last[0]$_SDFFE_PN0P_/QN to
           u_apb_regs.sector_last[5]$_SDFFE_PN0P_/SI; 1 of 11074 endpoints miss, by 0.000359 ns in all
   FAIL  routing      5 of 8 items passed, 1474 s
           fail rules/Corner_Spacing/M2: 35 in .../routing/violations.txt: _02688_ and _02693_ at 151.950 104.589 um, ...
           fail rules/Corner_Spacing/M3: 67 in .../routing/violations.txt: _02686_ and net4757 at 152.055 111.071 um, ...
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _02687_ and _02688_ at 151.139 107.076 um
   FAIL  drc          3 of 5 items passed, 2891 s
           fail rule/M2.S.6: 32 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (163.21, 61.46) ...
           fail rule/M3.S.6: 58 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (160.30, 63.96) ...
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL ravine_psc_eco1 (not signed off): 27 passed; failed: routing, drc, slack

The goals read 360 cells added (at most 700) and 770 nets rerouted (at most 820). Sign-off counts no filler as an
added cell. The record check wrote the run's figures to ``runs/signoff.csv``, and we took them out again, since they
belong to a database that failed.

Corner spacing beside the ECO's wires
-------------------------------------

Of the 103 corner-spacing violations, 102 lie between a net that the ECO routed and a net that kept its wires, and
one between two routed nets. The deck's M2.S.6 and M3.S.6 markers lie at the same corners. The scratch router holds
the kept wires as special nets (runs/25) and does not judge corner spacing against special wires, so its own count
was zero.

The ECO now checks each route that the scratch router leaves clean in a fresh session read from DEF, in which every
net is a regular net, with ``drt::check_drc`` over the guides of the route and 2 um round them
(``eco/eco1/check_routes.tcl``). Its first version read the database directly on the router's grid of 0.57 um cells
and took 27 GB, and a grid of 2 um serves. On the final database of cabacb6 the check took 3 min 11 s over the spine
and found the 103 corner-spacing violations, and 53 other markers between kept wires only. Sign-off reports none of
those 53, and the ECO acts only on markers that name a net which it routed.

Routing both nets of each such violation again did not converge. The run of 15603de found 159 violations after its
first clean route and routed the 171 nets at them again, and the next check found 105 against other kept wires.

.. code-block:: text

   ECO: pass 2, 4 nets routed, 0 violations.
   ECO: pass 2, 159 violations in the check of the routed wires, 171 nets at those beside the ECO's wires.
   ECO: pass 3, 171 nets routed, 0 violations.
   ECO: pass 3, 105 violations in the check of the routed wires, 86 nets at those beside the ECO's wires.

We stopped that run. The next pass now keeps every net with a shape on the layer of such a violation, and within
0.1 um of it, a regular net with its wires and with guides over its shapes, so that the router sees the violation and
mends it there. A version with windows of 0.5 um on every layer left 1,917 nets regular, and its first router
iteration had reached 30% with 469 violations after 17 minutes, so we stopped it too.

We tried the pass of 400b7f1 alone, in a scratch session on the final DEF of cabacb6 with a window at each of the 103
corners that sign-off reported. It left 337 nets regular. The router rerouted them along their guides rather than
mending the corners in place: its first iteration took 27 minutes and ended with 208 violations, and its second had
reached 60% with 208 after 13 minutes, at 22 GB, when we stopped it.

.. code-block:: text

   ECO route: 32149 nets held as special nets with 626635 shapes, 337 nets in the check's windows left regular.
   [INFO DRT-0199]   Number of violations = 208.

A second trial, whose script is not in the project, kept every kept net special, put a routing obstruction of
60 nm by 60 nm on the marker's layer at each of the 103 corners, and routed only the 69 ECO nets at them again, on
guides drawn over their old shapes. The router went from 1,036 violations after its first iteration to 35 after its
sixth (shorts, spacing and end-of-line markers of its own), in 31 minutes at 12 threads. Its wires, encoded into
the cabacb6 database, left 33 corner-spacing violations in the route check, 32 of them at the rerouted nets, against
103, and 16 other markers at those nets. The ECO now does this pass by pass. The
ECO's nets at each violation of the check are routed again, and every later scratch pass gets an obstruction of
30 nm round each violation found so far. The window pass of 400b7f1 is gone. The run of 81205c6 was still in its
route passes when this work ended.

.. code-block:: text

   ECO: pass 2, 159 violations in the check of the routed wires, 75 of the ECO's nets at them.
   ECO: pass 2, 107 obstructions at the violations for the next passes.
   ECO: pass 3, 75 nets routed, 38 violations.
   ECO: pass 3, 24 nets beside the violations are routed again.
   ECO: pass 4, 24 nets routed, 29 violations.
   ECO: pass 4, 21 nets beside the violations are routed again.

The router's own markers beside the obstructions fell slowly (38, then 29), so the six passes may not be enough.

A hold path that the ECO's session did not see
-----------------------------------------------

The hold miss runs from ``sector_last[0]``, on a leaf that arrives early at FF, into the scan input of
``sector_last[5]``, which the ECO hung 21 um from the buffer of ``clknet_leaf_1_clk_regs``. That leaf hangs on a
33 ps wire from its parent. The ECO's own session had read every new and touched endpoint at +29.6 ps or better in
its last routed round. We read the path again in fresh OpenSTA sessions on the final database.

.. list-table:: Hold at FF of sector_last[0] to sector_last[5]/SI in fresh sessions
   :header-rows: 1

   * - corners loaded
     - constraints
     - parasitics
     - slack
   * - slow and fast
     - the flow's SDC
     - the ECO's last extraction
     - -0.36 ps
   * - fast
     - the flow's SDC
     - the ECO's last extraction
     - -0.36 ps
   * - fast
     - the flow's SDC
     - sign-off's FF extraction
     - -0.36 ps
   * - fast
     - ``constraints/ravine_psc.sdc``
     - sign-off's FF extraction
     - -0.36 ps

The ECO's routed database before its rounds and its main-stage database gave the same figure, and so did a session
that estimated parasitics before it read the extraction. The fault therefore lies in the timing state of the ECO's
long session after its edits and re-reads, not in the parasitics, the corners or the constraints. We did not find
which state it is.

Each routed round is now judged in a fresh session on the copy that the extraction reads, with both corners loaded
(``eco/eco1/endpoints.tcl``, 90 s). The mending still sizes delay cells and twins in the ECO's own session, against a
goal shifted by the difference between the two sessions' figures for each endpoint. Hold is kept at 10 ps, the
release top's margin at FF, and the ECO stops on any endpoint with negative slack after its last round. The run of
15603de did not reach its routed rounds.

Release 1.0 recorded again
--------------------------

``runs/signoff.csv`` held the partition's figures of runs/17 and the top's of runs/20. We signed off the partition of
runs/22 and the top of runs/24, both rebuilt from 5d15c94, with ``--record`` and the present benches. Both gave
SIGNOFF PASS. Against the old rows, the partition's power moved from 31.028 to 31.038 mW, and the top's hold from
+1.6 to +10.0 ps, its setup from +16.0 to +21.8 ps and its power from 151.98 to 152.02 mW.

.. code-block:: text

   SIGNOFF PASS psc_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ravine_psc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sector-blanking ECO signed off
   :header-rows: 1

   * - figure
     - release 1.0 top (runs/24 sign-off)
     - ECO of cabacb6
   * - cells added (sign-off)
     - no ECO
     - 360
   * - nets rerouted (sign-off)
     - no ECO
     - 770
   * - setup at SS
     - +21.8 ps
     - +10.1 ps
   * - hold at FF
     - +10.0 ps
     - -0.4 ps
   * - corner-spacing violations (routing check)
     - 0
     - 103
   * - port registers of ``clk`` at SS, spread from the mean
     - 28.5 ps
     - 32.1 ps
   * - virus power of the top
     - 152.02 mW
     - 152.09 mW
   * - static drop of the top, VDD and VSS
     - 0.847% and 1.073%
     - 0.848% and 1.078%
   * - scan shift, reset check
     - pass (runs/21)
     - pass, 21 chains, 1,299 flops in the chain from ``scan_in[17]``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (routing, drc, slack)

What failed or went unchecked
-----------------------------

- No ECO with the fixes of this record has run to its end, so neither fix has been seen to close its failure. The
  run of 81205c6 was stopped in its fifth route pass, before any route check after the obstructions.
- The window pass has not been seen to converge, and in its trial the router took its regular nets as nets to route
  again, not as wires to mend. The obstruction trial cut the corners from 103 to 33 in one pass. The ECO now uses
  obstructions, and has not run with them.
- The ECO level's release bars and our own checks on its top did not run, since its sign-off failed.
- The engine's drop at 1.25 times the virus power, the SLVT share and the flat timing of the ECO's top were not run.
- The layout picture ``runs/ravine_psc_eco1_cells.png`` now shows the new cells of the cabacb6 database.

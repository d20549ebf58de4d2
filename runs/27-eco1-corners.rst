Corner spacing of the sector-blanking ECO closed in its route passes
====================================================================

Cause
-----

The scratch router holds the kept wires as special nets and does not judge corner spacing against them (runs/26).
The ECO's check of each clean route in a fresh session finds those corners, and the ECO then routes its nets at
them again with a routing obstruction at each corner. In the run of 81205c6 the obstructions were boxes of 30 nm
round each marker. They covered the tracks beside the gap as well, and the router was left with shorts and spacing
markers at the obstructions that no later pass could clear (38 router markers in the third pass, 29 in the fourth,
24 of them naming an obstruction).

The corners are almost all the same shape. On M2 the two line ends sit on neighbouring tracks, 18 nm apart across
the tracks and 3 or 8 nm apart along them. On M3 they are 18 nm apart across and 0 to 8 nm along. The deck wants
20 nm on M2 and M3 (M2.S.6, M3.S.6).

Fix
---

98b1616 makes the obstruction the marker's own box, the gap between the two corners, grown along the tracks to
twice the amount by which the corner spacing exceeds the metal spacing (4 nm on M2 and M3). The router keeps its
metal spacing of 18 nm from it, so the ECO's line end moves at least 20 nm from the kept corner, and the tracks
beside the gap stay open. Only corner-spacing markers get obstructions. Where a router marker of a later pass
touches an obstruction, that obstruction is given up, and if its corner comes back in the next check, the kept net
beside it is routed again too. 30f34f4 raised the limit from six to fourteen passes after the first run of 98b1616
showed each check leaving about a third to two thirds of the ECO's nets at violations before it.

We stopped the first run of 98b1616 in its sixth pass, since it would have reached the limit of eight. The run of
30f34f4 (``make eco1-layout`` in ``build/ravine_psc_eco1``) converged in its twelfth pass.

.. code-block:: text

   ECO: pass 2, 157 violations in the check of the routed wires, 72 of the ECO's nets at them.
   ECO: pass 3, 72 nets routed, 13 violations.
   ECO: pass 3, 4 obstructions at the router's markers given up.
   ECO: pass 5, 93 violations in the check of the routed wires, 44 of the ECO's nets at them.
   ECO: pass 7, 70 violations in the check of the routed wires, 20 of the ECO's nets at them.
   ECO: pass 9, 63 violations in the check of the routed wires, 15 of the ECO's nets at them.
   ECO: pass 11, 53 violations in the check of the routed wires, 1 of the ECO's nets at them.
   ECO: pass 12, 52 violations in the check of the routed wires, 0 of the ECO's nets at them.

The 52 markers left in the last check lie between kept wires only. They are the end-of-line, spacing and width
markers that the check also finds on release 1.0's top, and sign-off reported none of them on the ECO of cabacb6.
The second routed round, after the mending, routed 13 nets in six passes and ended with no marker in the check over its guides.

Most corners of a later check lay at new places, beside other kept wires, since the router cannot see those either.
Of the 42 corner markers of the check after the fifth pass, 4 lay where a corner of the first check had been, and
no obstruction stood there any more.

Results
-------

.. list-table:: The ECO of cabacb6 (runs/26) and of 30f34f4, by the ECO's own log
   :header-rows: 1

   * - figure
     - cabacb6
     - 30f34f4
   * - cells added, fillers not counted
     - 360 (sign-off)
     - 355
   * - nets routed again
     - 770 (sign-off)
     - 780
   * - route passes
     - 2
     - 12, then 6 in the second round
   * - ECO's nets at corner-spacing violations after the route
     - 102 (sign-off)
     - 0 (ECO's route check)
   * - setup at SS, new and touched endpoints, fresh session
     - +10.1 ps (sign-off)
     - +10.8 ps
   * - hold at FF, new and touched endpoints, fresh session
     - -0.4 ps (sign-off)
     - +10.6 ps
   * - hold at FF, whole design, fresh session
     - -0.4 ps (sign-off)
     - +1.0 ps
   * - main stage
     - 30 min
     - 117 min

Setup and hold are the ECO's figures from its fresh session on its own extraction, not sign-off's.

What failed or went unchecked
-----------------------------

- The routed slew stage stopped with FLW-0960. One tap net, from ``sector_blank_tap516642`` (BUFx2) beside its start
  driver to ``sector_blank_191/A`` 173 um away, read 320.14 ps against the 320 ps limit at SS. The stage swapped the
  buffer for its SLVT twin and could do no more. A trial that also swapped the cell before it (a register of the APB
  bridge) made the slew 320.24 ps and was dropped. e78be70 gives the ECO's design repair 10% of slew and
  capacitance in hand, since it judges the tap nets by their global-route estimate. Its run, in
  ``build/ravine_psc_eco1_run3``, added 36 repair cells (28 before) and stopped with FLW-0977 after fourteen route
  passes. Its checks fell from 71 ECO nets at violations to 36 and 21, and from the ninth pass on the router left
  one marker between the same two nets in every pass, which routing them again did not clear. Its database was not
  written.
- No finish steps, GDS or sign-off ran on this database, so the ECO level still has no SIGNOFF PASS, and the ECO's
  corner-spacing figure is its own check's, not the deck's.
- The whole-design hold at FF of +1.0 ps lies outside the new and touched endpoints, against +10.0 ps at release
  1.0's sign-off. We did not read which path it is. The 11 start cells swapped for their SLVT twins against setup
  are the likely cause.
- The main stage took 117 min against 30 min for the ECO of cabacb6, nearly all of it in the route passes and
  their checks.
- The first scratch pass of two runs of the same commit gave different shape counts (652,512 and 652,734 in the
  second pass), so the router does not repeat exactly at 8 threads here.

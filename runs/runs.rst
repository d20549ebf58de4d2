Runs
====

Each row is one flow run that decided something. Timing is at SS for setup and FF for hold, with 5% OCV and 30 ps of
setup uncertainty. Until the clock tree is built, clocks are ideal and hold is read before hold repair. Areas are
standard-cell areas without the macros. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first partition placement
     - psc_quadrant
     - 46fce7b
     - placement
     - +8.4
     - 0
     - -10.9
     - not routed
     - not routed
     - 4,922 (60.3%)
     - 02
   * - resized partition
     - psc_quadrant
     - 8d07356
     - placement
     - -3.8
     - -27
     - -10.6
     - not routed
     - not routed
     - 5,547 (49.3%)
     - 02
   * - clock tree trial
     - psc_quadrant
     - 8d07356
     - clock tree, stopped in hold repair
     - -155
     - -1,442
     - -100
     - not routed
     - not routed
     - not read
     - 02
   * - wider banks
     - psc_quadrant
     - 47ba172
     - placement
     - -23.1
     - -170
     - -10.5
     - not routed
     - not routed
     - 6,609 (48.3%)
     - 02
   * - CI run of the landing
     - psc_quadrant
     - 319dd8a
     - placement
     - -2.2
     - -2.2
     - -10.6
     - not routed
     - not routed
     - 6,626 (48.5%)
     - 02
   * - first top placement
     - ravine_psc
     - bdc6354
     - placement
     - +28.4 (top's own paths)
     - 0
     - -13.7
     - not routed
     - not routed
     - not read
     - 06
   * - top on the grown partition
     - ravine_psc
     - 944810f
     - placement
     - -133.7 (top's own paths)
     - -30,101
     - -14.0
     - not routed
     - not routed
     - not read
     - 06
   * - one reset register a unit
     - ravine_psc
     - 2cbcb4b
     - placement
     - +25.7 (top's own paths)
     - 0
     - -13.7
     - not routed
     - not routed
     - not read
     - 06
   * - partition to GDS, before the routed repair
     - psc_quadrant
     - 5ab8d2e
     - GDS, sign-off FAIL (slack, electrical)
     - -10.6
     - -19.5
     - +3.7
     - 0
     - 0
     - 6,934 (51.4%)
     - 08
   * - partition after the routed repair
     - psc_quadrant
     - 7e48eb3
     - GDS, SIGNOFF PASS
     - +3.6
     - 0
     - +5.4
     - 0
     - 0
     - 6,935 (51.4%)
     - 08
   * - top to GDS
     - ravine_psc
     - 202bacb, f98bc00
     - GDS, sign-off FAIL
     - -5.1
     - -5.1
     - -8.1
     - 0
     - 11 markers
     - 4,179
     - 09, 10
   * - top with the pad feed, tree-stage margins and the routed ECO
     - ravine_psc
     - 0e958f3, f23a47d, dd2aa71
     - GDS, sign-off FAIL (electrical, 1 pin)
     - +8.3
     - 0
     - +0.2
     - 0
     - 0
     - 4,444
     - 11, 12
   * - make signoff from a clean checkout
     - psc_quadrant
     - 5325c76
     - GDS, SIGNOFF PASS; stopped in the top's placement
     - +1.4
     - 0
     - +5.4
     - 0
     - 0
     - 6,935 (51.4%)
     - 13
   * - top tree balanced against the partitions, slew margin after global routing
     - ravine_psc
     - e613af0
     - global route
     - +15.1
     - 0
     - +20.0
     - 0
     - not routed
     - not measured
     - 14
   * - make signoff from a clean checkout
     - psc_quadrant
     - 39e88c4 to 7658668
     - GDS, SIGNOFF PASS
     - +1.4
     - 0
     - +5.4
     - 0
     - 0
     - 6,935 (51.4%)
     - 15
   * - make signoff from a clean checkout
     - ravine_psc
     - 7658668, row removed in 7da88e2
     - GDS, SIGNOFF FAIL on the stale pending row; PASS on the rerun
     - +3.0
     - 0
     - +1.1
     - 0
     - 0
     - 4,452
     - 15
   * - top tree at both corners, stage runs on the netlist of runs/15
     - ravine_psc
     - 3f4a8af
     - global route
     - +15.7
     - 0
     - +20.0
     - 0
     - not routed
     - not measured
     - 16
   * - partition with the closure RTL, own bench
     - psc_quadrant
     - 3bfcb25
     - GDS, SIGNOFF PASS
     - +5.8
     - 0
     - +5.0
     - 0
     - 0
     - 6,856
     - 17
   * - make signoff from a clean checkout, untouched
     - psc_quadrant
     - fcb06b9
     - GDS, SIGNOFF PASS
     - +1.4
     - 0
     - +5.4
     - 0
     - 0
     - 6,935 (51.4%)
     - 18
   * - make signoff from a clean checkout, untouched
     - ravine_psc
     - fcb06b9
     - GDS, SIGNOFF PASS
     - +3.0
     - 0
     - +1.1
     - 0
     - 0
     - 4,452
     - 18
   * - top preview with the closure commits, stage runs
     - ravine_psc
     - 3bfcb25
     - routed ECO
     - +2.8
     - 0
     - -9.9
     - 0
     - not measured
     - not measured
     - 19
   * - top with 35 ps hold kept after global routing and the climbing ECO
     - ravine_psc
     - 896954c
     - GDS, top sign-off timing PASS, flat hold miss
     - +16.0
     - 0
     - +1.6
     - 0
     - 0
     - 4,755
     - 20
   * - make signoff from a clean checkout, untouched, with the release bars
     - psc_quadrant
     - 5d15c94
     - GDS, SIGNOFF PASS, release PASS
     - +5.8
     - 0
     - +5.0
     - 0
     - 0
     - 6,856 (50.9%)
     - 21
   * - make signoff from a clean checkout, untouched, with the release bars
     - ravine_psc
     - 5d15c94
     - GDS, SIGNOFF PASS, release PASS, flat PASS
     - +21.8
     - 0
     - +10.0
     - 0
     - 0
     - 4,758
     - 21
   * - rebuild of the partition and sign-off with the fault benches
     - psc_quadrant
     - c06ca2a
     - GDS, SIGNOFF PASS
     - +5.8
     - 0
     - +5.0
     - 0
     - 0
     - 6,856 (50.9%)
     - 22
   * - sector-blanking ECO on the release top's tree stage, trial
     - ravine_psc
     - 59760f3
     - global route of the ECO, equiv PASS, no slew miss after tap buffers
     - +108.5 (new paths)
     - 0
     - +18.8 (new paths)
     - not judged
     - not routed
     - not measured
     - 23
   * - rebuild of the release top and sign-off with the fault benches
     - ravine_psc
     - 5d15c94 (benches of c06ca2a)
     - GDS, SIGNOFF PASS
     - +21.8
     - 0
     - +10.0
     - 0
     - 0
     - 4,758
     - 24
   * - sector-blanking ECO on the final release top, first run
     - ravine_psc
     - 453d08d
     - detailed route of the ECO, unfinished
     - +123.4 (new paths, global route)
     - 0
     - +11.7 (new paths, global route)
     - not read
     - 3,459 after the router's first iteration
     - not measured
     - 24
   * - sector-blanking ECO on the final release top, routed in a scratch session
     - ravine_psc
     - d827063
     - GDS of the ECO; sign-off stopped after 22 checks (169 open nets, hold, frozen table)
     - +20.6 (new paths, ECO's extraction)
     - 0
     - -24.8 at FF (sign-off)
     - 0
     - 0 (router)
     - not read
     - 25
   * - sector-blanking ECO, scan stitching, hold and open-net fixes
     - ravine_psc
     - 7717ccf
     - first routed round of the ECO, stopped by EST-0104 in hold mending
     - +10.1 (new paths, ECO's extraction, after swaps)
     - 0
     - +17.7 (new paths, ECO's extraction)
     - 0
     - 0 (router)
     - not read
     - 25
   * - sector-blanking ECO, routed hold mending on the placement estimate
     - ravine_psc
     - cabacb6
     - routed ECO and slew stage, finish steps running at the end of this work
     - +10.1 (new paths, ECO's extraction)
     - 0
     - +29.6 (new paths, ECO's extraction)
     - 0
     - 0 (router)
     - not read
     - 25
   * - sign-off of the sector-blanking ECO
     - ravine_psc
     - cabacb6
     - GDS of the ECO, SIGNOFF FAIL (routing, drc, slack)
     - +10.1 (sign-off)
     - 0
     - -0.4 at FF (sign-off)
     - 0
     - 103 corner-spacing violations (sign-off routing check)
     - not read
     - 26
   * - sector-blanking ECO with the route check and fresh timing
     - ravine_psc
     - 15603de
     - route passes, stopped when routing the nets at violations again did not converge (159, then 105)
     - not reached
     - not reached
     - not reached
     - 0
     - 105 (ECO's route check)
     - not read
     - 26
   * - sector-blanking ECO with obstructions at the corner gaps
     - ravine_psc
     - 30f34f4
     - route passes converged (12, then 6), routed slew stage stopped on one net 0.14 ps over its limit
     - +10.8 (new paths, fresh session)
     - 0
     - +1.0 at FF (fresh session)
     - 0
     - 0 corners at the ECO's nets (ECO's route check)
     - not read
     - 27
   * - sector-blanking ECO, markers that come back, twenty-four passes
     - ravine_psc
     - cd208b9
     - first round converged at 6 threads (15 passes), 8 threads left one net at a corner; both stopped after their route passes when the script was edited under them
     - +11.9 (new paths, fresh session, 8 threads)
     - 0
     - +0.7 at FF (fresh session, 8 threads)
     - 0
     - 0 corners at the ECO's nets at 6 threads, 1 at 8 threads (ECO's route check)
     - not read
     - 28
   * - partition rebuilt beside the walker's BIST fix, make signoff with the release bars
     - psc_quadrant
     - 7291140 and a694794
     - GDS, SIGNOFF PASS, release PASS, byte for byte as runs/21
     - +5.8
     - 0
     - +5.0
     - 0
     - 0
     - 6,856 (50.9%)
     - 29
   * - top with the walker's BIST fix
     - ravine_psc
     - a694794
     - GDS, sign-off failed record only against release 1.0's figures, then SIGNOFF PASS and release PASS with the new slack recorded, own checks PASS
     - +2.7
     - 0
     - +2.2
     - 0
     - 0
     - 4,787
     - 29
   * - clean make signoff of both levels with the walker's BIST fix
     - both
     - db4f3a4
     - GDS, top database byte for byte as runs/29, SIGNOFF PASS at both levels, partition release PASS, top release run and own checks not ended
     - +2.7 (routed ECO)
     - 0
     - -0.7 at FF (routed ECO, flow's terms)
     - 0
     - 0
     - 4,787
     - 30

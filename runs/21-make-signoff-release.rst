Clean make signoff of 5d15c94
=============================

The run
-------

We cloned commit 5d15c94 into an empty folder, put the locked limits beside it, and ran ``make signoff`` there. We
touched neither the clone nor the run until it ended. 5d15c94 holds the closure commits of runs/16 to runs/20 and the
change of the flow's own mode in the constraints that the flat timing check of runs/20 called for.

In runs/20 our flat timing check missed hold on ``scan_in[17]`` into the walker's first chain register (-2.3 ps,
func at FF) and on ``rst_n`` into the core reset synchronizer (-7.4 ps in shift at FF). The flat check counts the
port delays from the mean clock arrival of every register of the engine, and at FF that mean lay 9.0 ps before the
top's own. The flow's own mode also dropped the hold check from the reset pins, so no repair saw the shift-mode
path. In that mode the constraints now hold both reset pins against their clocks and take every input 15 ps before
the top's mean. The sign-off modes are unchanged.

Results
-------

.. code-block:: text

   == quadrant-build: passed in 5869 s
   == quadrant-views: passed in 105 s
   == quadrant-signoff: passed in 480 s
   SIGNOFF PASS psc_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-build: passed in 7683 s
   == reset-x-check: passed in 210 s
   == top-signoff: passed in 1090 s
   SIGNOFF PASS ravine_psc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == scan-shift: passed in 1285 s
   == quadrant-release: passed in 687 s
   SIGNOFF PASS psc_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-release: passed in 1343 s
   SIGNOFF PASS ravine_psc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == checks: passed in 1428 s
   signoff: 10 passed, 0 failed

Our own checks printed:

.. code-block:: text

   PASS flat timing func slow: setup WNS 9.7 TNS 0.0, hold WNS 18.8 TNS 0.0 ps
   PASS flat timing func fast: setup WNS 206.2 TNS 0.0, hold WNS 5.2 TNS 0.0 ps
   PASS flat timing shift slow: setup WNS 5797.2 TNS 0.0, hold WNS 18.8 TNS 0.0 ps
   PASS flat timing shift fast: setup WNS 6222.5 TNS 0.0, hold WNS 5.2 TNS 0.0 ps
   PASS IR: 12.70 mV (1.814%) at 1.25 times the virus power (at most 3% and 19 mV)
   PASS SLVT share 1.36% of 224464 cells (partition 0.80%, top 4.69%, at most 28%)
   PASS utilization 50.86% (accepted 50% to 55%)
   PASS channels: widest 10.068 um (at most 12 um)
   PASS M6 stripes: 28 stripes in psc_quadrant and over each of its 4 copies are free of M6
   PASS bumps: 980 sources on all 49 bumps, no other feed
   SCAN SHIFT PASS
   RESET X CHECK PASS

The whole run took 4 h 41 min. Both levels passed sign-off in both modes at SS, TT and FF, and both passed the
release bars on the same databases. The partition came out byte for byte as in runs/17 (md5 of
``psc_quadrant_slow.lib`` d4326409), so its figures are those of runs/17. The flat check's worst hold is now a path
inside the partition, from a bank's write address register to its macro, and neither port path is among the ten
worst hold paths of the top's own sign-off. ``make pictures`` wrote ``runs/ravine_psc_routed.png`` and the two drop
maps from this run's databases.

After the run ended, ``make handoff`` in the same folder passed its input checks at both levels and wrote 33 files,
763,083,568 bytes, into ``build/handoff``. The top's power report there gives 151.978 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/18 (fcb06b9)
     - runs/20 (896954c, stage runs)
     - this run (5d15c94)
   * - setup, partition and top, SS
     - +1.45 ps and +3.0 ps
     - +5.8 ps and +16.0 ps
     - +5.8 ps and +21.8 ps
   * - hold, partition and top, FF
     - +5.42 ps and +1.1 ps
     - +5.0 ps and +1.6 ps
     - +5.0 ps and +10.0 ps
   * - flat timing, setup at SS and hold at FF
     - +0.4 ps and +1.1 ps
     - +9.7 ps and -7.4 ps
     - +9.7 ps and +5.2 ps
   * - port-register skew of the top, sign-off (at most 44.45 ps)
     - 43.3 ps
     - 42.3 ps
     - 40.8 ps
   * - virus power, partition and top
     - 38.95 mW and 183.0 mW
     - 31.03 mW and 151.98 mW
     - 31.03 mW and 151.98 mW
   * - drop, partition VDD and VSS
     - 0.455% and 0.434%
     - 0.408% and 0.378%
     - 0.408% and 0.378%
   * - drop, top VDD and VSS
     - 0.926% and 1.084%
     - 0.843% and 1.080%
     - 0.847% and 1.073%
   * - drop of the engine at 1.25 times, VSS
     - 13.28 mV (1.898%)
     - not run
     - 12.70 mV (1.814%)
   * - release bars, partition and top
     - not run
     - partition PASS, top not run
     - PASS and PASS
   * - whole run
     - 4 h 48 min
     - stage runs
     - 4 h 41 min

The runs/18 figures are those of a 640-cycle minimum sweep interval. The runs/20 partition figures are those of
runs/17.

Flow notes
----------

- The tree stage's hold repair held the design at hold slack +4.6 ps in the flow's terms, short of its 20 ps
  margin, after 6,680 iterations. Its last endpoint was ``m_axis_raster_tuser``, whose input ``tready`` now counts
  15 ps early. The repair after global routing ended at +6.7 ps against its 35 ps margin, on
  ``u_core_reset_sync.stage1``, with 126 hold buffers. Both print "Unable to repair all hold checks within margin".
- The routed ECO found the worst hold at -0.1 ps in the flow's terms, which hold the inputs 15 ps early, and ended
  at +3.7 ps with three swaps. It printed the port registers 40.1 ps from the mean at SS before its leaf swap and
  30.5 ps after.

What went unchecked
-------------------

- The routed ECO judges the port paths against the reference register that the tree stage chose from the mean of
  that time. Routed, the sign-off chooses another register at each corner. Here the ECO's reference lay earlier,
  which only made its hold figures for the inputs pessimistic.
- The 15 ps lead of the inputs is set from one measured difference of 9.0 ps at FF. A build whose partitions' tree
  moves against the top's could need more. The flat check catches that, so it stays a check of every run.
- The hold margins of the flow's repairs were not all reached, as the flow notes say. Sign-off hold is +10.0 ps at
  FF at the top and +5.2 ps across the hierarchy.

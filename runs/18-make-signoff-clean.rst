Clean make signoff of fcb06b9
=============================

The run
-------

We cloned commit fcb06b9 into an empty folder and ran ``make signoff`` there, and touched neither the clone nor the
run until it ended. fcb06b9 is 1835354, the design of runs/15, with the outline goals of the locked limits added.
Other stage runs of this session (runs/16, runs/17 and the top preview of runs/19) shared the machine, so the
stages took longer than in runs/15.

Results
-------

.. code-block:: text

   == quadrant-build: passed in 6442 s
   == quadrant-views: passed in 115 s
   == quadrant-signoff: passed in 888 s
   SIGNOFF PASS psc_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-build: passed in 6492 s
   == reset-x-check: passed in 454 s
   == top-signoff: passed in 1917 s
   SIGNOFF PASS ravine_psc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == scan-shift: passed in 2132 s
   == checks: passed in 1240 s
   signoff: 8 passed, 0 failed

The whole run took 4 h 48 min. The partition's views came out byte for byte as in runs/15 (md5 of
``psc_quadrant_slow.lib`` 121ab68f), the top's route database had the same hash (05aad4c2), the routed ECO printed
the same eight swaps, and every figure of both sign-off reports equalled that of runs/15 but the simulation time.
This is the first run in which one ``make signoff`` gave SIGNOFF PASS at both levels. ``make pictures`` wrote
``runs/ravine_psc_routed.png`` and the two drop maps from its databases.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/15 (7658668, top signed off again with its pending row removed)
     - this run (fcb06b9)
   * - setup, partition and top, SS
     - +1.45 ps and +3.0 ps
     - +1.45 ps and +3.0 ps
   * - hold, partition and top, FF
     - +5.42 ps and +1.1 ps
     - +5.42 ps and +1.1 ps
   * - flat timing, setup at SS and hold at FF, func
     - +0.4 ps and +1.1 ps
     - +0.4 ps and +1.1 ps
   * - virus power, partition and top
     - 38.95 mW and 183.0 mW
     - 38.95 mW and 183.0 mW
   * - drop, partition VDD and VSS
     - 0.455% and 0.434%
     - 0.455% and 0.434%
   * - drop, top VDD and VSS
     - 0.926% and 1.084%
     - 0.926% and 1.084%
   * - drop of the engine at 1.25 times, VSS
     - 13.28 mV (1.898%)
     - 13.28 mV (1.898%)
   * - top pending rows, sign-off runs
     - 1 row, two runs
     - none, one run
   * - whole run
     - 4 h 14 min
     - 4 h 48 min

What went unchecked
-------------------

- The release bars were not run: fcb06b9's ``make signoff`` does not run them, and at fcb06b9 the partition's design
  bench, the top bench, catches 60% of the drawn mutants, under the release bar of 85%.
- The run repeats runs/15. It says nothing about the closure commits after fcb06b9, which the next clean run covers.

make signoff from a clean checkout
==================================

We ran ``make signoff`` on a fresh clone of commit 5325c76 with an empty build folder. The partition's steps ran to
the end and passed. We stopped the run in the top's placement, 2 hours and 1 minute after its start, because its top
route stage still carried the routed repair that had crashed the top's router in a test on the database of runs/10
(runs/12). Neither the top's sign-off nor our own checks ran in it.

Results
-------

.. code-block:: text

   == quadrant-build: passed in 5832 s
   == quadrant-views: passed in 92 s
   == quadrant-signoff: passed in 816 s
   SIGNOFF PASS psc_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-build: make top-finish
   make: *** [Makefile:72: signoff] Terminated

.. list-table::
   :header-rows: 1

   * - figure
     - stage build of runs/08 (7e48eb3)
     - clean run (5325c76)
   * - setup, SS
     - +3.64 ps
     - +1.45 ps, ``u_sweeper.pass_rev[0]`` to ``g_bank[3].u_bank.pixel_factor[65]``
   * - hold, FF
     - +5.42 ps
     - +5.42 ps
   * - drop, VDD and VSS
     - 0.455% and 0.434%
     - 0.455% and 0.434%
   * - virus power
     - 38.95 mW
     - 38.95 mW
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - route stage
     - routed repair in a session of its own
     - routed repair inside the route stage, 4,231 s with detailed routing

In the clean run the routed repair ran inside the route stage for the first time. Its second detailed routing
started from 1,893 markers over 58 rerouted nets and ended clean. The partition's setup margin fell from 3.6 ps to
1.4 ps on the same path, the pass revolution that reaches all eight banks.

Not checked
-----------

The top of this commit was not built, so this run gives no top verdict and no own check. The run took 2 hours to
the end of the partition's sign-off, so a whole run, with about 2 hours for the top and 1 hour for the top's
sign-off and our own checks, needs about 5 hours.

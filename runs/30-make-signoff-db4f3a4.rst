Clean make signoff of db4f3a4
=============================

The run
-------

The sign-off of runs/29 took its partition from a checkout of 7291140 and ran the top's second sign-off by hand. To
see that ``make`` rebuilds the signed-off databases from committed files alone, we cloned db4f3a4 into an empty folder
and ran ``make signoff`` there, untouched. db4f3a4 differs from a694794 only in documents and run records. The locked
limits were not beside the clone when the partition's sign-off ran, so its ``lock`` check was not applicable there.
They were put beside it before the top's sign-off began.

Results
-------

.. code-block:: text

   == quadrant-build: passed in 6855 s
   == quadrant-views: passed in 114 s
   == quadrant-signoff: passed in 919 s
   SIGNOFF PASS psc_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == quadrant-release: passed in 958 s
   SIGNOFF PASS psc_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == top-build: passed in 11087 s
   == reset-x-check: passed in 291 s
   == top-signoff: passed in 1324 s
   SIGNOFF PASS ravine_psc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == scan-shift: passed in 1545 s

The partition's views came out byte for byte as in runs/21 and runs/29 (md5 of ``psc_quadrant_slow.lib`` d4326409).
The top's final database, DEF and netlist came out byte for byte as those that runs/29 signed off, and every stage's
database hash in the flow's logs matched. The SPEF differs only in its date line. The GDS holds the same 13,761,396
records, and only the dates of its library and its 179 structures differ. The routed ECO printed the figures of
runs/29, and the top's sign-off, with the locked limits beside the clone, gave the figures of runs/29
(setup +2.7 ps at SS, hold +2.2 ps at FF, 151.86 mW).

.. code-block:: text

   ECO: 229 port registers at fast, 27.5 ps from the mean of 5092 registers at worst
   ECO: worst setup 2.7 ps at slow, worst hold -0.7 ps at fast
   [INFO FLW-0971] Routed ECO: 8 cells swapped for their Vt twins.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/29
     - this run
   * - partition build
     - 6,049 s
     - 6,855 s, beside a CI run for 18 minutes
   * - top build to GDS, detailed routing
     - 9,291 s and 5,606 s
     - 11,087 s and 6,832 s
   * - top final database
     - signed off
     - the same bytes

Not done
--------

- The top's release run and our own checks in the clone were still running when this record was written, and the
  end of the work stops them. The databases they judge are those that passed both in runs/29.

Partition sign-off with the fault benches
=========================================

The change
----------

Until now both benches expected BIST_FAIL_BANKS and BIST_FAIL_TOP to read 0 and nothing else, so BIST was never seen
to fail, and an inverted March element direction in ``psc_mbist`` survived as a mutant of the partition. Each SRAM
macro now has a simulation model of our own, named and wired as the kit's macro and listed as its ``[[macro]]``
model, so that RTL and gate simulation use it. A plusarg places one fault in one instance: a stuck-at bit, a cell that
fails one transition, or a coupling fault in which a rising write to an aggressor word clears a bit of a victim word.

The partition bench gained four fault runs, with the coupling aggressor once below and once above its victim, so
that each March direction is needed once. The top bench was already at the limit of twelve runs, so its six faults
(banks of three quadrants, two table macros, one spoke buffer) are placed in ``bist_drain``, after that run's own
checks. Each run checks the exact failing bit, every other bit at 0 and STATUS.BIST_FAIL. The top bench also asserts
the raster pace of the interface: a cycle without a beat, with tready high, is allowed only near a bank write.

The run
-------

We rebuilt the partition of 5d15c94 into an empty build folder with ``make quadrant-finish quadrant-views`` and ran
its whole sign-off with the new benches (commit c06ca2a). Mutant and bench runs shared the machine, and the build
took 14,368 s, against 5,869 s in runs/21.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 709 s
   PASS  coverage     3 of 3 items passed, 1002 s
   PASS  gatesim      24 of 24 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1296 s
           note: survivor 9 (all): rtl/psc_clock_gate.sv:13: 'enable | reset' stuck at 1, in the logic of
           g_bank[1].u_bank.u_clock_gate.gated_clk
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psc_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition came out byte for byte as in runs/21 (md5 of ``psc_quadrant_slow.lib`` d4326409), so its layout
figures are unchanged. Gate simulation ran the four fault runs on the final netlist from every start.

.. list-table::
   :header-rows: 1

   * - figure
     - before the fault runs
     - with them
   * - mutants caught, all (same draw)
     - 28 of 30
     - 29 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - bench items
     - 11
     - 15
   * - hold at FF
     - +5.0 ps
     - +5.0 ps
   * - virus power
     - 31.04 mW
     - 31.04 mW
   * - drop, VDD
     - 0.407%
     - 0.407%

A scratch run with every March element forced upward failed the run whose aggressor lies above its victim, and one
forced downward failed the other. At the top, the fault runs passed in the bench (16 of 16), and a scratch mutation
of the element direction failed ``bist_drain``. The raster assertion fired when a scratch run held one quadrant's
readout requests low for 200 cycles.

Not checked
-----------

- The top's gate simulation of the fault runs, since the top's final netlist was not rebuilt in this work.
- The reset check's Icarus simulation with the new models. It reads the final netlists, not the benches.
- The bank clock gate held open still survives. It changes only the bank's clock activity.

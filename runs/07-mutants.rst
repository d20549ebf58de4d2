Mutant checks at both levels
============================

The sign-off mutant check reads the RTL with Yosys and first runs every bench run with no mutant on. On the first try
at the partition level that baseline failed, and once it passed, the partition caught too few mutants.

.. code-block:: text

   error run: with no mutant on, run test=image of ravine_psc_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL image: frame compare img checkpoint 0: 686 beats differ

Cause of the baseline failure
-----------------------------

The bank's merge stage wrote a pixel into the word at a variable offset (``merged_word[8*pixel +: 8] = ...``). Yosys
writes that back as a mask and a read at a negative base. The standard returns the in-range bits in place for a
partly out-of-range part-select, which Icarus does, but Verilator 5.046 returns the low bits whatever the base (an
open Verilator issue on partly out-of-range part-selects). Every update to pixels 1 to 7 then wrote 0 in the RTL as
the check reads it. The register file's threshold write had the same form. A module-by-module bisection found the bank,
and a two-copy harness found the stage.

Fix
---

Commit 944810f writes each pixel and each threshold on a compare with its own index. Yosys ``equiv_induct`` proved
both edits equal to the previous RTL (1,855 and 540 cells), and broken copies failed the proof.

Partition survivors
-------------------

With the baseline passing, the partition caught 18 of 30 mutants against the bar of 26. The survivors sat where the
top bench cannot see them: the per-age factor select, the sweep address step, ``ras_sof``, which the top's merge does
not use, and the BIST read steps. Commit 319dd8a adds a partition bench that drives the partition's ports as the top
would and checks its own image, the decay of every age with distinct factors, the sweep span, ``ras_sof`` and the
BIST length.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top, all mutants
     - baseline failed
     - 27 of 30 (944810f)
   * - top, control mutants
     - baseline failed
     - 19 of 20 (944810f)
   * - partition, all mutants
     - 18 of 30 (944810f)
     - 27 of 30 (319dd8a)
   * - partition, control mutants
     - 18 of 20 (944810f)
     - 19 of 20 (319dd8a)
   * - partition coverage, lines and branches
     - not run
     - 100.0% and 99.3% (319dd8a)

Commands: ``signoff run signoff/ravine_psc.toml -j 4 --only mutants`` and
``signoff run signoff/psc_quadrant.toml -j 4 --only design,bench,coverage,mutants``, each with its own ``--out``.

Still open
----------

* A release counts the design's own bench alone, which catches 60% of the partition's mutants.
* Survivors left: a bank clock gate held open (power only), a bank's ``hold`` input stuck at 0 (updates right up to
  the start of BIST), the March element's direction (only a memory-fault model shows it), and the reset of one queue's
  lane preference.
* Top-level coverage was not run.

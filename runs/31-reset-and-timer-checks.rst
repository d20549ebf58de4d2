Bench checks at the index read and of the held sweep timer
==========================================================

Cause
-----

Two one-line faults in the top's RTL passed every run of the top bench on commit 3ce2618, and both show at the ports
of ``ravine_psc``.

* ``psc_table_walker``: the third stage of the index pipeline (``index3_valid``) without its reset. A core reset
  that reaches the walker in the one cycle in which the index word of a newly taken spoke leaves the table macro
  leaves the walker with that segment, and it walks the spoke from the spoke buffer after the initialization. The
  bench's core resets during a walk came 2 and 8 clk cycles after the spoke's last beat, and the index read lies at
  offset 4.
* ``psc_sweep_control``: the interval timer cleared only when the reset and the hold are high together. The timer
  then runs while the partitions initialize and while BIST runs, so the first pass comes early after a core reset,
  and at once after BIST (20,480 cycles, longer than the minimum interval of 11,264). No run timed the first pass.

The interface (Passes, Register notes) and the specification (Sweep control) state the right behaviour. The RTL is
unchanged.

Checks
------

Commit fc590fe adds three checks to runs that exist, since the top bench has twelve runs, the most that sign-off
allows.

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - check
   * - ``+test=reset_core``
     - at the index read
     - a core reset of minimum length at each clk cycle from 0 to 16 after the last beat of a spoke with the longest
       segment of the loaded table and full-scale echoes, then, 64 cycles after INIT_DONE, UPDATES reads 0 and STATUS
       shows INIT_DONE and IDLE only
   * - ``+test=reset_core``
     - first interval
     - no SWEEP_CYCLES_q changes before 256 + 11,264 + 512 cycles after the release of ``rst_n``, and all four have
       changed by 1,000 + 11,264 + 645 + 32 cycles
   * - ``+test=bist``
     - first interval after BIST
     - BIST starts within the first interval after a core reset, and no SWEEP_CYCLES_q changes before 11,264 + 512
       cycles after BIST's end, taken from the STATUS polls less 32 cycles, and all four have changed by 11,264 + 645
       + 32 + 32 cycles after it

The margins are the fewest initialization cycles (256 writes, one a cycle), the INIT_DONE bound of 1,000 cycles, an
idle pass of 512 cycles, the pass bound of 645 cycles under continuous readout (specification, Sweep timing), and 32
cycles each for the spine round trip and for the skew between BIST_DONE and the timer's release. The last two are
the bench's own allowance, since the documents give no exact figure for them.

Results
-------

Each fault was put into a copy of the repository and the top bench run there with ``signoff run
signoff/ravine_psc.toml --only design,bench``.

.. code-block:: text

   index3_valid without reset (walker assertion commented out as well):
   BENCH FAIL reset_core: core reset 4 clk cycles after a spoke's last beat: UPDATES reads 138 with no spoke since
   the reset, expected 0
   timer cleared only with reset and hold:
   BENCH FAIL reset_core: first interval after the core reset: SWEEP_CYCLES_0 reads 564 at clk cycle 12014, so a
   pass has closed, expected none by 12077
   BENCH FAIL bist: interval after BIST: SWEEP_CYCLES_0 reads 562 at clk cycle 80020, so a pass has closed, expected
   none by 80085

With the first fault alone, the walker's own credit assertion fails first, in the same run. The sign-off's mutant
check reads the RTL without assertions, so the copy without the assertion shows that the bench check catches the
fault by itself. Offset 4 was the only offset that failed. On the present RTL all twelve runs pass, the first pass
closing by clk cycle 12,176 against a bound of 12,986 after the core reset, and by 80,198 against 80,329 after BIST.

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles before
     - clk cycles after
   * - ``+test=reset_core``
     - 52,995
     - 65,689
   * - ``+test=bist``
     - 77,128
     - 80,197

The CI dry run of fc590fe on a clean clone with an empty HOME passed 15 of 15 steps in 1,771 s, beside the partition
build below, with the top's mutants (741 s) and coverage among them.

Gate level
----------

We rebuilt both levels with ``make quadrant-finish quadrant-views top-finish`` in a clean clone of 3ce2618, whose RTL
and scripts are those of fc590fe, and moved the clone to 87a9b27 after the top's synthesis. The partition took
12,742 s beside the CI run and the bench work, and its views came out byte for byte as in runs/21 and runs/29 (md5 of
``psc_quadrant_slow.lib`` d4326409). The top's synthesis gave 21,319 instances, the 21,309 cells of runs/29 and its
ten macros. The sign-off's gate-level check on that synthesized netlist, ``signoff run signoff/ravine_psc.toml -j 4
--only gatesim``, passed every run of the new bench.

.. code-block:: text

   pass synth/test=reset_core,verilator+rand+reset+2,verilator+seed+5 passes from seed1, seed2, seed3, ones
   pass synth/test=bist passes from seed1, seed2, seed3, ones
   error final/build files.odb: there is no file build/ravine_psc/results/asap7/ravine_psc/base/6_final.odb

Not checked
-----------

- The runs of the new bench on the top's final netlist have not run, since the top's build was in its clock tree
  stage when the work stopped. The gate-level check therefore ended in error, with 12 of 13 items passed.
- The checks at the index read do not compare a frame after each reset. UPDATES counts every issued update, zero
  echoes included, so a walk that outlives the reset shows there.
- The check after BIST needs the lone-spoke phase after BIST to end within the interval (about 8,800 of 11,700
  cycles). If it ran longer, the check fails with "too late to read SWEEP_CYCLES" rather than passing.

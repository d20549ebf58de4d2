Partition: pass revolution copies, ras_sof removed, its own bench at sign-off
=============================================================================

Cause
-----

The partition's worst setup path in runs/15 started at the sweeper's pass revolution register and reached the factor
select of all eight banks::

   Startpoint: u_sweeper.pass_rev[0]$_SDFFE_PN0P_
   Endpoint: g_bank[3].u_bank.pixel_factor[65]$_DFF_P_
     2    1.8678    0.0157    0.0351    0.4039 v rebuffer8532/Y (BUFx2_ASAP7_75t_L)
    32   49.2952    0.0861    0.0399    0.4438 v place8190/Y (BUFx6f_ASAP7_75t_L)
    17   24.0787    0.0493    0.0909    0.5347 v place8188/Y (BUFx6f_ASAP7_75t_L)
                                        0.0014   slack (MET)

About 130 ps of the path was buffering across the partition. The partition's ``ras_sof`` output was read by nothing at
the top, and at a release the partition's design bench, then the top bench, caught 60% of the drawn mutants.

Fix
---

- Commit c3eccbf gives each bank its own copy of the pass revolution, one cycle after the sweeper's register, with a
  keep attribute and a bank assertion (specification, Sweep timing). It removes ``ras_sof`` and its word counter.
- Commit 3bfcb25 makes the partition's own bench its design bench. Its workload run plays the top's virus as one
  quadrant sees it, at the new minimum sweep interval of 11,264 cycles (design review, DR19).

Results
-------

The partition was built from synthesis to GDS with the RTL and flow files of 3bfcb25 (6 threads, the flow's own
count), and the sign-off command ran with the configuration of 3bfcb25 and ``--record``. The worst setup path now
starts at a bank's own copy::

   Startpoint: g_bank[4].u_bank.local_sweep_rev[0]$_DFF_P_
   Endpoint: g_bank[4].u_bank.pixel_factor[54]$_DFF_P_
     3    2.4881    0.0437    0.0743    0.3914 ^ g_bank[4].u_bank.local_sweep_rev[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     9   11.8955    0.0561    0.0306    0.4220 v _74594_/Y (INVx2_ASAP7_75t_SL)
                                        0.0058   slack (MET)
   SIGNOFF PASS psc_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the scratch folder of this run. The buffering after the register is gone.
The path is now the age subtract and the factor select themselves, and the copy's leaf comes 27 ps after the
sweeper's did, so the gain is 4.4 ps rather than the whole 130 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/18, commit fcb06b9)
     - after (commit 3bfcb25)
   * - setup slack at SS, func
     - +1.4 ps
     - +5.8 ps
   * - hold slack at FF, func
     - +5.4 ps
     - +5.0 ps
   * - cells at synthesis
     - 46,207
     - 45,896
   * - standard-cell area
     - 6,935 um2
     - 6,856 um2
   * - virus power
     - 38.95 mW (top bench, interval 640)
     - 31.03 mW (partition bench, interval 11,264)
   * - IR drop, VDD and VSS
     - 0.455% and 0.434%
     - 0.408% and 0.378% (at ``delaybuf_0_clk``)
   * - mutants caught by the design bench alone, all and control
     - 60% and 90%
     - 93.3% and 95%
   * - lines and branches covered by the design bench alone
     - not measured
     - 99.4% and 98.7%

What went unchecked
-------------------

- The virus power fell mostly because the minimum interval went from 640 to 11,264 cycles, so the sweep runs a
  twentieth as often. The figures before and after are not a like-for-like comparison of the partition itself.
- This is one build, not a clean ``make signoff``: the partition was built in a scratch clone whose flow files and
  RTL equal those of 3bfcb25. Its views are the ones the top preview of runs/19 uses.
- Three mutants survive the design bench: a clock gate's enable stuck at 1 (power only), one March element's
  direction (needs a faulty memory) and a lost reset of one queue's lane preference (the lane order is free by the
  interface).

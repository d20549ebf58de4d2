Early power and drop of the placed partition
============================================

We ran the static drop of the placed partition on its own grid to test the M6 striping of the plan before routing,
in particular whether the north bank row is fed well enough through M6 straps that cross it.

Run
---

``make -f flow/psc_quadrant.mk quadrant-ir`` on the resized placement (commit 8d07356), our own script
``flow/psc_quadrant/ir.tcl``: typical corner, placement parasitics, supply pins on the partition's M6 straps, each
bank given the specification's 2.5 mW. No workload has run on this database, so every input toggles in half of the
cycles. The figures are therefore estimates, and the bank views are typical-only.

.. code-block:: text

   supply 0.70 V, 8 banks at 2.5 mW, 20.0 mW of macro power
   VDD worst standard cell place3968 drop 3.32 mV (0.474%)
   VDD north-row bank g_bank\[0\].u_bank.u_sram.u_macro drop 0.63 mV (0.090%)
   VSS worst standard cell place3968 drop 4.30 mV (0.614%)
   VSS north-row bank g_bank\[0\].u_bank.u_sram.u_macro drop 0.65 mV (0.093%)
   Total                  2.35e-02   1.93e-02   4.13e-05   4.28e-02 100.0%

Findings
--------

* The north-row banks drop 0.09%, so the 2 um in every 6 um striping of M6 feeds them as intended.
* The standard cells of the central band drop 0.47% on VDD and 0.61% on VSS against the partition's share of 0.5%.
  The worst cell lies between the two bank rows, farthest from the M6 straps over the banks.
* The logic power of 42.8 mW comes from the propagated 0.5 input activity and is not the power virus.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first outline (46fce7b)
     - resized outline (8d07356)
   * - worst drop, VDD
     - 2.86 mV (0.41%)
     - 3.32 mV (0.47%)
   * - worst drop, VSS
     - 2.61 mV (0.37%)
     - 4.30 mV (0.61%)
   * - worst north-row bank
     - 0.63 mV
     - 0.65 mV

Next
----

The VSS figure must come under 0.5% with the workload's activity. The central band's M5 straps are the first thing
to widen, since M6 there already carries one VDD and one VSS strap in every 4 um gap.

Not checked
-----------

The sign-off power and drop groups, which need the routed database and the workload's activity.

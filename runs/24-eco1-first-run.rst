Release top rebuilt, and the sector-blanking ECO's first run on it
=================================================================

Cause
-----

The ECO of release 1.1 starts from release 1.0's final top as ``make top-finish`` builds it. We finished the top of
5d15c94 in the build folder whose partition had come out identical to runs/21 (runs/22), and started ``make eco1``
on it. This machine's cores run at 2.0 GHz, and every stage took about 2.3 times as long as in runs/21.

The top
-------

The top's stages ran at 8 threads. The routed ECO of the release printed the same figures as in runs/21, and the
top's sign-off judged the final database with the benches that now carry the SRAM fault runs.

.. code-block:: text

   ECO: 229 port registers at slow, 30.5 ps from the mean of 5092 registers at worst
   ECO: worst setup 21.8 ps at slow, worst hold 3.7 ps at fast

.. list-table::
   :header-rows: 1

   * - stage of the top, 5d15c94
     - runs/21 (s)
     - this machine (s)
   * - synthesis to global route
     - not recorded alone
     - 4,294
   * - detailed route
     - not recorded alone
     - 13,531
   * - whole top build
     - 7,683
     - 18,153

``signoff run signoff/ravine_psc.toml`` on that database gave SIGNOFF PASS with 30 checks. Its timing, port skew
and drop equal those of runs/21, and its gate simulation ran the 24 runs of the bench with the fault runs.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  drc          3 of 3 items passed, 3562 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ravine_psc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Top sign-off
   :header-rows: 1

   * - figure
     - runs/21
     - this rebuild
   * - setup at SS
     - +21.8 ps
     - +21.8 ps
   * - hold at FF
     - +10.0 ps
     - +10.0 ps
   * - port registers from the mean
     - 40.8 ps
     - 40.8 ps
   * - virus power
     - 151.98 mW
     - 152.01 mW
   * - worst drop
     - 7.51 mV (1.073%)
     - 7.51 mV (1.073%)

The detailed router and old guides
----------------------------------

The ECO's first run on the final top would have routed every net again. The final database keeps the route guides
of the release's global route, and the detailed router takes every net that has guides as a net to route, whatever
wires it already has. We saw it on the routed partition in a session of its own: after 20 nets lost their wires and
were routed globally again, the router's track assignment took the whole design.

.. code-block:: text

   [INFO DRT-0157] Number of guides:     506477
   [INFO DRT-0184] Done with 222315 vertical wires in 4 frboxes and 157519 horizontal wires in 6 frboxes.

The ECO now clears the guides of every net that keeps its wires before it routes (``clear_kept_guides`` in
``eco/eco1/eco1.tcl``). The same partition case then read 127 guides, and on the top the ECO routes the nets
of 7,738 guides while 31,983 nets keep their wires.

.. code-block:: text

   [INFO DRT-0157] Number of guides:     127
   [INFO DRT-0184] Done with 53 vertical wires in 4 frboxes and 43 horizontal wires in 6 frboxes.

The partition case was stopped in its second router iteration, with 41 violations after the first, so it showed
which nets the router takes, not that the kept wires come out unchanged.

The ECO on the final top
------------------------

.. code-block:: text

   ECO: 268 cells added from the delta netlist, 26 of them flops.
   ECO: new cells placed, at most 8.1 um from their ideal places.
   ECO: 150 leaf nets of the register tree of clk, 17 leaves of port registers left out.
   ECO: 26 new flops in the chain from scan_in[17].
   ECO: design repair added 0 cells on the new and touched nets.
   ECO: 1 delay cells before u_spoke_intake.compare_blanked$_DFF_P_/SI, hold 10.1 ps at fast, setup 662.5 ps at slow
   ECO: 31983 routed nets keep their wires and lose their guides.

.. list-table:: New and touched endpoints at global route, final top
   :header-rows: 1

   * - check
     - before mending
     - after mending
   * - setup at slow
     - +123.4 ps
     - +123.4 ps
   * - hold at slow
     - +15.4 ps
     - +45.4 ps
   * - hold at fast
     - -6.6 ps
     - +11.7 ps

The detailed route of the ECO started on 7,738 guides. Its first iteration took 58 minutes and left 3,459
violations, 1,180 of them shorts, and the second was running when this work ended. That is many for about 520 nets,
so the router may not see the kept wires as it should, or may have to move them. The count of violations that it
leaves, the nets that it moves, the ECO's time and every figure after routing are not known yet.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3459.
   Short                0    128     20    511      2     30     36    442      0      2      2      7

What failed or went unchecked
-----------------------------

- The ECO level has no sign-off yet, so none of its checks has a figure here: cells added and nets rerouted as
  sign-off counts them, timing in both modes, port registers, power and drop, DRC and LVS, and our own checks.
- The whole-design hold of -86.0 ps at slow and -74.4 ps at fast that the ECO prints at global route is the estimate
  on nets that the ECO did not touch, whose wires it does not extract until after detailed routing.
- A clean ``make signoff`` takes on this machine about 4 h for the partition (runs/22), 5 h for the top and more than
  1 h for the ECO and the sign-off runs, longer than one working session.

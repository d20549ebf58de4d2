Sector-blanking ECO routed on the final top
============================================

Cause
-----

The ECO's detailed route in its own session left 3,459 violations after its first iteration (runs/24). The router
took the kept wires as its own to move, and marking them FIXED stalls it. We now route the changed nets in a scratch
session read from DEF, in which every net that keeps its wires is a special net whose shapes and patches are special
wires (``eco/eco1/route_changed_nets.tcl``). The router then sees kept wires as fixed metal, and the ECO's own session
encodes the routed wires back by name, pin by pin and via by via, and checks each against the router's count of
entries and shapes.

The runs below were made on the release top of runs/24 in the same build folder, one after another, each from
``make eco1-layout``.

Kept wires over new pins
------------------------

The first scratch route took the 519 nets whose pins changed. Its count of violations fell from 823 after the first
iteration to 12 shorts on M2 at the tenth, each between a new net and a kept net whose M2 wire crossed a pin of a new
cell. The router cannot move that wire, so the new pin had no clean access.

.. code-block:: text

   violation type: Short
           srcs: net:net5458 net:sector_blank_net216
           bbox = (149.8990, 220.8060) - (150.0760, 220.8240) on Layer M2

Every kept net with an M1 or M2 shape over a pin of a new cell on another net is now routed again with the changed
nets. On the final top these are 272 to 303 nets, and the 11 kept nets of the 12 shorts were among them. The second
route left 6 end-of-line and spacing markers on M2 between routed nets and two kept nets beside them. The ECO now
routes in passes: a net named in a marker is routed again in the next pass, kept or not.

.. code-block:: text

   ECO: pass 1, 791 nets routed, 6 violations.
   ECO: pass 1, 4 nets beside the violations are routed again.
   ECO: pass 2, 2 nets routed, 0 violations.

Two faults of the first version of the encoding showed on the way. The path iterator gives no patch shapes, so the
patches of kept nets (32,693) were missing from the scratch session until the decoder's rectangles were added.
``getLength`` of a wire returns a pointer in Tcl, so the length check and the ECO's count of rerouted nets compared
pointers. Both now compare the wire's entries.

The read data path into the bridge
----------------------------------

Routed and extracted, the first complete route missed setup at slow by 177.2 ps on the register file's read data
into ``u_apb_bridge.response_read_data_held[0]``, where global routing had estimated +94 ps. That path runs from the
pclk register ``u_apb_bridge.request_address[2]`` under the crossing bound of one core period, and release 1.0 left
it 26.2 ps on the parasitics of its sign-off.

.. code-block:: text

   _33700_/Y (OAI22x1_ASAP7_75t_L)              0.6 fF          842.7
   sector_blank_tap7416711/Y (BUFx2_ASAP7_75t_L)   14.4 fF   58.9   901.6
   sector_blank_60/Y (AO21x1_ASAP7_75t_L)        13.5 fF  109.0  1010.6
   u_apb_bridge.response_read_data_held[0]$_SDFFCE_PN0P_/D         1020.9
   max_delay 889.0, library setup 45.3, slack -177.2

The new read multiplexer stood among the sector registers, about 60 um from the response register, behind a tap
buffer beside the old driver. The global-route estimate had not shown it, because the ECO's session has no wire
model for the nets that keep their wires. Three changes followed.

- A cell that drives D pins taken over from the release stays at those registers and pulls no other new cell.
- A start net whose new loads all lie within 15 um of its driver gets no tap buffer.
- A setup miss after mending the new cells also gets the SLVT twins of the start cells on its path. A twin keeps
  outline and pins, so those cells keep their places and wires.

The first change alone moved the other new cells toward the register file, and the compare path into
``u_spoke_intake.compare_blanked`` fell to +2.1 ps at global route. With output drivers that also pull no other cell
it came back to +148.3 ps for all new and touched endpoints. Routed, the read data path missed by 22.8 ps
(``response_read_data_held[7]``), and the twin swaps then crashed the session twice: once because a start cell was
swapped while incremental global routing was open, and once because the mending loop read a timing path again after
the swaps had freed it. Both are fixed.

A complete ECO and its sign-off
-------------------------------

With these changes the ECO ran to GDS on the final top in 30 min 37 s for its main stage, against 18,153 s for the
whole top build (runs/24). Its main stage ran with the script of 887ce58, whose database d827063 writes under the name
``5_5_eco1.odb``, and the slew stage of d827063 then swapped five drivers of new nets that were 3.9 to 19.2 ps over
the 320 ps limit. Its own extraction read the new and touched endpoints at +20.6 ps setup at SS and +5.3 ps hold at FF
after the second round.

.. code-block:: text

   ECO: 355 cells added, 13 start cells swapped for their SLVT twins, 558 fillers removed and 585 added.
   ECO: 794 nets routed again, 492 nets with changed pins.
   ECO: 30 min 37 s.
   ECO: 5 drivers swapped for their SLVT twins against slew and capacitance.

The 355 cells are the 268 of the delta netlist (26 of them flops), 52 tap buffers, 28 buffers of design repair and 7
hold delay cells. The 794 nets are 490 whose pins changed, 302 that crossed a new pin and 2 beside a marker.

``signoff run signoff/ravine_psc_eco1.toml --record`` on that database was stopped after 22 of its checks, since
three had failed and two of them showed faults of the layout.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 120 s
           fail SS: 169 of 32481 loaded nets have no or partial parasitics (unrouted or open?): _02623_, ...
   FAIL  slack        32 of 36 items passed, 134 s
           fail hold/func/FF: -0.024846 ns (at least 0), u_apb_regs.sector_last[0]$_SDFFE_PN0P_/QN to
           u_table_walker.table_read_data[5]$_DFF_P_/SI; 3 of 11074 endpoints miss, by 0.04616 ns in all
   FAIL  frozen       5 of 6 items passed, 194 s
           fail listed: 1 frozen.except names that match no change: FILLER*

- By the counts of the log, the 169 open nets had lost their wires without a pin change, 168 in the second round and
  one beside a marker. Incremental global routing takes a net only when a pin of it changes, so they kept no guide and
  the scratch router never saw them. The second round took them at all only because the crossing rule also took the
  ECO's own nets. The ECO now connects one pin of such a net again, leaves its own nets out of the crossing rule, and
  stops if any net of two pins or more has no wires.
- The worst hold misses run from new flops into the scan inputs of the walker's registers behind its clock gate, whose
  leaf came 85 ps after its parent at FF. New flops now drive only scan inputs of flops whose leaf reaches ``clk``
  through buffers alone. The third miss (-5.2 ps, ``sector_last[2]`` into ``sector_last[5]``) lay at least 10.5 ps
  below the ECO's own figure, whose worst new endpoint read +5.3 ps, so the ECO now keeps 20 ps of hold and mends for
  up to three routed rounds.
- Removed fillers are no placement change to the frozen check, so the table lists no exception now.

The run of the fixes
--------------------

``make eco1-layout`` of 7717ccf ran on the same release top. New flops now join the chain from ``scan_in[17]`` in
front of ungated flops only, and global routing of the new and touched endpoints read +148.5 ps of setup at SS and
+20.9 ps of hold at FF after 7 delay cells. The scratch route took 788 nets, 297 of them across new pins, left 11
markers, and routed the 4 nets beside them in a second pass with none. No net was left open, and the open-net check
passed.

.. code-block:: text

   ECO: pass 1, 788 nets routed, 11 violations.
   ECO: pass 1, 4 nets beside the violations are routed again.
   ECO: pass 2, 4 nets routed, 0 violations.
   ECO: routed setup at slow: new and touched endpoints -20.4 ps (u_apb_bridge.response_read_data_held[5]$_SDFFCE_PN0P_/D), design -20.4 ps
   ECO: routed hold at fast: new and touched endpoints 17.7 ps (u_apb_regs.sector_last[9]$_SDFFE_PN0P_/SI), design 0.9 ps
   ECO: setup 10.1 ps at slow at u_apb_bridge.response_read_data_held[6]$_SDFFCE_PN0P_/D
   [ERROR EST-0104] inconsistent parasitics state

The twin swaps brought the four read data endpoints to +10.1 ps or more. Hold at FF stood at +17.7 ps against the new
20 ps target, and the first delay cell of the second round stopped the session: the resizer inserts no buffer on
parasitics read from SPEF. The hold mending of a routed round now works on the placement estimate (46929f7).

The run of cabacb6, whose ECO scripts are those of 46929f7, got past that point. Its second round put four delay
cells in front of new scan and FIFO inputs, routed 8 nets, and its third routed 3, each with no marker and no open
net. Its slew stage swapped the same five drivers as before, and its finish steps were running when this work ended,
so it has no sign-off.

.. code-block:: text

   ECO: routed, round 3 setup at slow: new and touched endpoints 10.1 ps (u_apb_bridge.response_read_data_held[6]$_SDFFCE_PN0P_/D), design 10.1 ps
   ECO: routed, round 3 hold at fast: new and touched endpoints 29.6 ps (u_spoke_intake.g_fifo[1].entry[13]$_DFF_P_/D), design 0.9 ps
   ECO: 360 cells added, 12 start cells swapped for their SLVT twins, 554 fillers removed and 586 added.
   ECO: 775 nets routed again, 496 nets with changed pins.
   ECO: 30 min 4 s.
   ECO: 5 drivers swapped for their SLVT twins against slew and capacitance.

.. list-table:: Sector-blanking ECO on the final top
   :header-rows: 1

   * - figure
     - release 1.0 (runs/21)
     - ECO of d827063
     - ECO of cabacb6
   * - cells added
     - no ECO
     - 355
     - 360
   * - nets routed again (ECO's count)
     - no ECO
     - 794
     - 775
   * - router markers left
     - 0
     - 0
     - 0
   * - setup at SS, new and touched endpoints (ECO's extraction)
     - +26.2 ps on the read data path
     - +20.6 ps
     - +10.1 ps
   * - hold at FF, new and touched endpoints (ECO's extraction)
     - no ECO
     - +5.3 ps
     - +29.6 ps
   * - hold at FF, sign-off
     - +10.0 ps
     - -24.8 ps
     - not run
   * - whole-design hold at FF (ECO's extraction)
     - +3.7 ps (release's routed ECO)
     - +2.0 ps
     - +0.9 ps
   * - open nets (sign-off parasitics)
     - 0
     - 169
     - 0 by the ECO's own check
   * - time of the ECO's main stage
     - 18,153 s for the whole top build
     - 1,837 s
     - 1,804 s


What failed or went unchecked
-----------------------------

- No SIGNOFF PASS at the ECO level. The sign-off of the d827063 database was stopped after 22 checks, so drc, lvs,
  power, ir, routing, rtl, gatesim, mutants, goals and record gave no figure. No ``--release`` run, no ``--record`` of
  the ECO level and none of our own checks ran on an ECO database, and the scan shift and reset simulations of the
  d827063 netlist were stopped before their verdicts.
- Setup at 10.1 ps on the read data path rests on the ECO's own extraction with both corners loaded. The sign-off's
  derates were not applied there, and on the d827063 database the sign-off read scan hold at least 10.5 ps worse.
- The whole-design hold at FF of 0.9 ps by the ECO's extraction is below the 3.7 ps that the release's routed ECO
  read on the release top. Which start paths lost it was not looked into.
- The crossing rule takes every kept net whose M1 or M2 shape lies over a new pin, about 300 nets, where the router
  flagged 12. The goal of 820 rerouted nets holds with it, but not by much.
- The layout picture ``runs/ravine_psc_eco1_cells.png`` showed the new cells of the d827063 database here. Since
  runs/26 it shows those of cabacb6.

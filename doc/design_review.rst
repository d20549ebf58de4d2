=========================
ravine-psc design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it, and
only faults that a case could show were kept. A second review of the plan added two cases on the decay. The table
keeps every finding with its failing case, its severity, the fix now in the specification, and the bench run, model
check or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A zero echo restamped the pixel. Every in-circle pixel is updated once a revolution, so a pixel hit at 15 was
       aged only at age 1 and held at 4 with factor 230, a fixed point of round half up.
     - high
     - A zero echo leaves the pixel as it is. A non-zero echo gives max(level, echo) and the new stamp.
     - bench ``+test=decay``
   * - DR2
     - With a minimum interval of 512 cycles an idle pass used every bank slot. Readout under the virus load stretched
       a pass to 546 to 600 cycles, so about 15 passes fitted in 16 intervals.
     - high
     - Readout is read-only. The minimum interval was set at 640 cycles (raised by DR19), and the idle pass is
       measured as its 512-cycle read span.
     - bench ``+test=workload`` (SWEEP_OVERRUNS, sweep_cycles)
   * - DR3
     - A registered ready across the partition edge left 6 to 12 updates in flight against 4 slots. Two lanes into one
       bank overflowed the queue, and the raster side repeated word 0 and lost word 15 of a row.
     - high
     - Both interfaces use credits. Each loop is counted register by register and each buffer holds at least twice
       its loop.
     - bench ``+test=stall +seed=1``
   * - DR4
     - After an odd number of accesses both toggles were 1. A core reset alone made the core see a new request and
       replay the held access, and an APB reset alone did the same from the other side.
     - high
     - Each reset is synchronized into the other domain and clears that side of the bridge. Accesses during either
       reset end with ``apb_slverr``. The minimum reset length is four pclk periods.
     - make model (APB bridge model), bench ``+test=reset_apb``
   * - DR5
     - Gate enables reset to idle, so the clock gates stayed closed during reset. Readout counters and the walker's
       prefetched index kept their state, and a frame restarted mid-image.
     - high
     - The clock gate ORs its domain's reset into the enable.
     - sign-off gate-level bench from random starts, bench ``+test=reset_core``
   * - DR6
     - With the M6 reservation as one band over a bank row, those macros were fed through about 25 um of M5, 5 to
       10 mV against the partition's 3.5 mV share.
     - high
     - The reserved third is a 2 um stripe in every 6 um of partition height, so M6 straps cross both bank rows.
     - sign-off IR run of the placed partition (worst north-row instance), CI floorplan check of the stripes
   * - DR7
     - The analysis added the required SRAM power on top of the fakeram clock-pin power, 5.53 mW per bank macro and
       214 mW in all against the required 99 mW.
     - high
     - The flow uses run-time copies of the macro views without internal power.
     - sign-off power run of the partition (macro_power_mw of 20.0)
   * - DR8
     - A bank that served queued updates first returned readout word 1 before word 0, and a FIFO written in return
       order swapped columns.
     - medium
     - The readout requests one word at a time in raster order, and every bank returns a granted word after the same
       latency, so no word can pass another.
     - bench ``+test=stall +seed=1``, make model (bank pipeline model)
   * - DR9
     - Pairs at x = 0 on rows 0, 1, 8, 9 and so on fell in different banks but always banks 0 and 1, giving 1,000
       updates per 1,000 cycles. The throughput goal had been set at 1,950, below the required 2,000.
     - medium
     - The specification states the bank rule. The goal is 2,000, measured inside 1,024-entry segments that keep the
       rule, and the bank 0 and 1 rate is recorded.
     - bench ``+test=workload`` (updates_per_kcycle, bank01_updates_per_kcycle)
   * - DR10
     - A late count of 7 after 8 gave age 15 and cleared the pixels of revolution 8. A jump of two skipped the clearing
       pass, and a core reset restarted the revolution against old stamps.
     - medium
     - The engine keeps its own counter, which steps by one at most per header, and each step starts a pass. An
       initialization pass zeroes every pixel after a core reset.
     - bench ``+test=revolution``, bench ``+test=reset_core``
   * - DR11
     - Choosing BANKS by cell count alone could pick 4, whose pass takes 1,024 cycles with single-macro banks, or 16,
       which needs 64 macros.
     - medium
     - BANKS is the value nearest the estimate among those that keep the requirements. 4 sweeps both macros of a pair
       in parallel, and 16 needs a new review.
     - run record "First synthesis of the partition and the choice of BANKS", bench ``+test=workload``
       (sweep_cycles)
   * - DR12
     - A cell ceiling at twice the estimate let the size check pass at three times it, and the outline of 91 x 137 um
       gave 45% utilization.
     - medium
     - Cells are locked at 29,400 and 18,700. The outline is set again from synthesis, now 113.40 x 170.10 um for 52%
       in the final layout.
     - sign-off size check, CI floorplan check of utilization, run record "Partition placement and the outline for 52%
       utilization"
   * - DR13
     - After a core reset alone the saved count restarted at 0. A front end at 40,000 is behind 0 modulo 2^16, so
       ``cur_rev`` froze for 25,537 revolutions, about 17 hours at 24 rpm, and nothing faded. Saving late counts
       instead made 7, 6, 7 step twice in one revolution and aged its echoes.
     - high
     - The first count after a core reset is loaded without a step. Afterwards only a repeated count or one a step
       behind is ignored, and any other count is saved and steps ``cur_rev`` once.
     - bench ``+test=revolution``
   * - DR14
     - Each step of ``cur_rev`` also started a full pass. With one revolution per interval and every factor at 128, an
       untouched pixel went from 8 to 4 at the interval, to 2 at the step and to 1 at the next interval, so trails
       faded at twice the programmed rate.
     - medium
     - A step requests a clear-only pass, which clears age 15 and scales nothing. ``sweep_clear`` tells the partitions
       the pass type.
     - bench ``+test=clear``
   * - DR15
     - Two steps of ``cur_rev`` before one clearing pass (counts 5, 9, 5 on back-to-back spokes while a full pass runs)
       merged into one request. A pixel at age 14 skipped its age-15 clear, wrapped to age 0 and held its level for 15
       more revolutions.
     - medium
     - A header that would step ``cur_rev`` waits at the intake FIFO head until a pass that started after the previous
       step has closed in all four quadrants.
     - bench ``+test=revolution`` (case rev_595)
   * - DR16
     - A pass samples ``cur_rev`` at its start. A step during the pass let echoes of the new revolution land ahead of
       it, where they read as age 15 and were cleared, which broke max-hold.
     - high
     - A pass leaves alone every pixel whose stamp lies after its own ``cur_rev``, up to the present one.
     - bench ``+test=revolution`` (cases rev_keep and rev_595), partition bench ``+test=traffic``
   * - DR17
     - A readout read cost a bank's sweep two slots, and a readout between two sweeps could hold a bank in a
       three-cycle pattern, so loaded passes reached 634 cycles and three of the virus load's intervals overran.
     - high
     - Each bank scales all eight pixels of a word in one stage, so sweeps can follow each other (at most three in a
       row). The longest loaded pass is 599 cycles.
     - bench ``+test=workload`` (SWEEP_OVERRUNS)
   * - DR18
     - Two updates in one cycle to one word came from the two lanes in octants 1, 2, 5 and 6, and the bank took one a
       cycle, so row walks ran at one update a cycle.
     - medium
     - Both lanes' updates to one word travel as one two-pixel operation.
     - bench ``+test=workload`` (updates_per_kcycle), bench ``+test=merge``
   * - DR19
     - The 640-cycle minimum interval rested on the real table, whose longest loaded pass is 599 cycles. A valid
       table can give one bank 1,629 updates from two adjacent spokes, and updates go first, so that bank's sweep
       stalls for thousands of cycles: the directed walk takes 3,789 cycles and overruns six times at 640.
     - high
     - The specification's Sweep timing bounds the pass for any valid table at 11,070 cycles, and the minimum
       interval is 11,264. The power virus runs at it.
     - bench ``+test=sweep_bound`` (pass 3,789 cycles, no overrun)
   * - DR20
     - BIST started as soon as the walk was idle. Updates still queued in a bank survived BIST and landed after the
       re-initialization, so 16 beats of the image were not zero.
     - medium
     - STATUS.IDLE needs every update credit home and 15 more cycles, the longest wait from a credit to its SRAM
       write. A partition assertion flags ``bist_start`` with an update queued.
     - bench ``+test=bist_drain``
   * - DR21
     - The partition's ``ras_sof`` output was read by nothing at the top, whose merge keeps the frame position in its
       own counters.
     - low
     - The output and the counter behind it are removed.
     - partition bench (frame order by position), top bench ``+test=merge``
   * - DR22
     - The top's tree balanced the partitions against its registers at SS only. The partitions' branch was long wire
       from one trunk, whose delay hardly changes between corners, so at FF the partitions' registers came 17 ps
       after the top's, and the west partitions 27 ps after the east ones.
     - medium
     - A buffer at the clock port isolates the register tree's long root wire. Each partition gets its own delay
       buffers at its leaf, counted against both corners and sized at the last step.
     - tree stage arrival report (partitions within 3 ps at SS, 4 ps at FF), flat timing and port skew in sign-off
   * - DR23
     - The SRAM branches' 20 delay buffers stood together at the clock port. The top's worst VSS drop was on a
       repeater of the partitions' branch in the east channel.
     - low
     - The delay buffers stand along each branch's route in the gaps between the table macros.
     - top IR run of the next full run
   * - DR24
     - Sink clustering put outlying registers (the spoke input registers at the die edge, BIST result registers
       beside the partitions' pins) on leaves up to 75 um away, 80 to 110 ps after their neighbours. Hold repair
       at the tree stage then worked on one -83 ps scan-shift endpoint for most of its iterations.
     - medium
     - Leaf clusters hold at most 12 registers within 20 um.
     - tree stage probe (BIST result registers within 25 ps of the mean, worst hold endpoint -26 ps)
   * - DR25
     - The partition's worst setup path ran from the sweeper's pass revolution register through buffers to all
       eight banks, 130 ps of the path in wire and fan-out, at +1.4 ps.
     - medium
     - Each bank keeps its own copy of the pass revolution, one cycle later, which the sweeper's pass start allows.
       A bank assertion checks the copy whenever a sweep step uses it.
     - partition sign-off timing
   * - DR26
     - Table address hold at FF ended at +1.1 ps after the routed ECO. The BIST address registers sit on an early
       leaf, and the table branch aimed only at the mean of its drivers.
     - medium
     - The table branch also keeps 30 ps ahead of its earliest driver, and its delay buffers split its long wire, so
       the tree stage sees the branch as it routes.
     - top sign-off hold at FF of the next full run
   * - DR27
     - The walker's scan paths from its ungated registers into its gated-clock registers lost about 24 ps of hold at
       FF between the global-route estimate and the routed wires, since the deep branch of the ungated registers
       comes out faster once routed than the shallow gated branch. Two missed by 2.9 ps in sign-off. The routed
       ECO's SLVT leaves mended part of it, but a faster leaf also launches its own registers earlier, and nothing
       stopped a swap that took more hold than it gave.
     - high
     - The repair after global routing keeps 35 ps of hold (20 ps before). For a hold miss the routed ECO climbs
       the capturing cell's clock branch from the leaf, and undoes a swap that leaves the design's hold shortfall
       larger.
     - top sign-off hold at FF, runs/20
   * - DR28
     - Our flat timing check missed hold on two port paths of the top of runs/20. ``scan_in[17]`` into the walker's
       first chain register missed by 2.3 ps in func at FF, and ``rst_n`` into the core reset synchronizer by 3.3 ps
       at SS and 7.4 ps at FF in shift. The flat check counts port delays from the mean clock arrival of every
       register of the engine, which lay 9.0 ps before the top's own mean at FF. The flow's own mode also dropped the
       hold check from the reset pins, so no repair saw the shift-mode path.
     - high
     - The flow's own mode holds both reset pins against their clocks and lets every input arrive 15 ps before the
       top's mean. Sign-off modes are unchanged.
     - flat timing check, hold +5.2 ps at FF, runs/21
   * - DR29
     - After BIST the intake fills spoke-buffer slot 0, while release 1.0's walker kept its take pointer. One spoke,
       BIST, the table loaded again and one more spoke leave the second spoke unwalked, STATUS.IDLE at 0 and every
       table write and BIST START refused until a core reset.
     - high
     - The walker sets its take pointer to slot 0 while its BIST runs. Every other state that BIST clears or keeps
       was read on both sides of its interface and agrees.
     - top bench ``+test=bist``, its phase after BIST, runs/29

DR13 and DR14 come from the second review. DR15 to DR18 were found while the design was built, and DR19 to DR28 by
reading the built design against its reports, and all of these were reviewed the same way. DR29 was found after
release 1.0 in a bench case with BIST between spokes. The first review found the octant
mirroring, the quadrant split, the bank map, the table capacity, the IR split arithmetic, the SRAM read time and
hold, the partition pin count and the port budgets sound.

Release 1.1 ECO
---------------

Sector blanking (interface, Sector blanking) is added to release 1.0's routed top as an ECO. Before the ECO was
written, the RTL change and its plan were reviewed the same way: concrete cases were run through an intake-level
simulation and a synthesis of the two changed modules, and the compare, slew and clock loads were estimated from the
ASAP7 cells at SS and FF. No fault was found in the function. The rows below are the faults it could show in how the
ECO would be built and in what the documents left unsaid.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1
     - The 25 sector nets run 150 to 270 um from the register file to the intake's compare. An SDFHx1 output gives
       351 ps of slew into 30 fF at SS, over the 320 ps limit, once a net is longer than about 140 um.
     - medium
     - Each start net that feeds new cells gets a buffer of its own beside its driver for the new loads, and design
       repair then buffers the new nets alone, every start cell and net held by dont_touch. A trial without it had 88
       slew misses on the new logic, all on nets of the intake's pin registers, and none with it.
     - trial at global route (runs/23); on the final top, design repair added no cell (runs/24); ECO sign-off slew
       check, not yet run
   * - ECO2
     - 25 new flops on the one nearest clock leaf make it about 8.6 ps later at SS and 4.9 ps at FF, against the top's
       +10.0 ps of hold. The compare flop on a leaf of the spoke input registers moves them by about 1.1 ps, against
       3.65 ps of port-register margin.
     - medium
     - The new flops are spread over the nearest leaves, at most three on each, and the 17 leaves of the spoke and
       raster port registers take none.
     - ECO sign-off port skew and hold at FF, flat timing check, not yet run (runs/23)
   * - ECO3
     - The compare flop's neighbours sit behind the intake's clock gates. On a gated leaf it would hold its value
       while the RTL flop loads every cycle, and the netlist would no longer be the patched RTL.
     - medium
     - Only leaves that reach ``clk`` through buffers alone are taken.
     - equiv PASS on the release top's tree stage after the ECO (runs/23)
   * - ECO4
     - A new flop stitched into the ``pclk`` chain would make a chain of two clocks with no lockup latch, and each new
       scan connection between two leaves can miss hold in shift at FF.
     - medium
     - The new flops join a ``clk`` chain only, and the ECO's hold repair runs in the flow's own mode, which leaves
       ``scan_en`` free.
     - scan shift PASS on a trial top after the ECO, all 26 new flops in chain 17 (runs/23); ECO sign-off hold in
       shift at FF, not yet run
   * - ECO5
     - The documents did not say which value of SECTOR_BLANK judges a header taken while a write is under way. A
       header is judged by the value after its handshake edge, so a write that lands one edge later leaves the spoke
       walked.
     - medium
     - The interface states the rule, with the order free for a header taken inside the write's access phase.
     - bench ``+test=merge +then=sector`` (write between and during spokes, and while a header waits)
   * - ECO6
     - A blanked spoke adds nothing to UPDATES or WALK_CYCLES, keeps STATUS.IDLE low while its beats are in the
       intake, and drains even while both slots are full. None of this was written down.
     - medium
     - The interface's register notes, ready conditions and table of meeting requests state it.
     - bench ``+then=sector`` (UPDATES, WALK_CYCLES and IDLE around blanked spokes)
   * - ECO7
     - Setting ENABLE does not clear the sector, so echoes stay for up to 14 revolutions with the reset factors. A
       core reset clears SECTOR_BLANK silently, there is one sector only, and no counter shows blanked spokes.
     - low
     - The interface says so. More sectors or a counter would change the requirement, not this ECO.
     - documents only
   * - ECO8
     - A sector run that never sends the azimuths on both sides of FIRST and LAST leaves the edge-compare mutants
       alive, and FIRST equal to LAST needs a neighbour beside it.
     - low
     - Every sector case sends FIRST - 1, FIRST, LAST and LAST + 1.
     - bench ``+then=sector``, ECO mutants
   * - ECO9
     - The new read multiplexer for SECTOR_BLANK sat among the sector registers, about 60 um from the bridge's
       response register and behind a tap buffer. The read data path from the APB request address runs under the
       crossing bound of one core period, and release 1.0 left it 26.2 ps at SS. Routed, it missed by 177.2 ps.
     - high
     - A cell that drives D pins taken over from the release stays at those registers and pulls no other new cell,
       a start net whose new loads lie within 15 um of its driver gets no tap buffer, and a setup miss also gets the
       SLVT twins of the start cells on its path.
     - routed ECO +20.6 ps at SS on the new and touched endpoints by its own extraction (runs/25); ECO sign-off
       setup, see runs/25
   * - ECO10
     - New flops stitched in front of the walker's registers behind its clock gate, whose leaf comes up to 85 ps
       after its parent at FF, missed hold in sign-off by 24.8 and 16.1 ps. The ECO's own timing read those scan
       inputs as met.
     - high
     - New flops drive only scan inputs of flops on leaves that reach ``clk`` through buffers alone, and the ECO
       keeps 20 ps of hold over up to three routed rounds.
     - ECO sign-off hold at FF in both modes, see runs/25
   * - ECO11
     - Nets that the ECO routes again without a pin change (across a new pin, or beside a router marker) got no
       guide from incremental global routing, and 169 of them stayed open in the first complete ECO.
     - high
     - One pin of each such net is connected again, so that incremental routing takes it, and the ECO stops if any
       net of two pins or more has no wires.
     - ECO sign-off parasitics and LVS, see runs/25
   * - ECO12
     - The scratch router does not judge corner spacing against the kept wires, which it holds as special nets. The
       sign-off of the ECO of cabacb6 found 103 corner-spacing violations beside the ECO's wires (routing check, and
       M2.S.6 and M3.S.6 in the deck).
     - high
     - Each clean route is checked again in a fresh session read from DEF, in which every net is regular. The ECO's
       nets at each violation are routed again with a routing obstruction over the gap between the two corners, in
       every later pass. The run of 30f34f4 left no corner at the ECO's nets after twelve passes by that check. A router
       marker that comes back, or ECO nets that stay at the check's violations, get the nets within 0.5 um routed
       again with them (bb9446e, 7c4610b), and the route may take twenty-four passes. The 6-thread run of cd208b9
       closed its first round after fifteen passes. Not yet closed, since no sign-off has judged such a route.
     - ECO sign-off routing and drc, see runs/26, runs/27 and runs/28
   * - ECO13
     - The ECO's own session read a scan hold path between new flops at +29.6 ps or better in its last routed round,
       where a fresh session on the same database and extraction, and sign-off, read -0.4 ps at FF.
     - high
     - Each routed round is judged in a fresh session on the extracted copy, the mending is sized against the
       difference, and hold is kept at 10 ps. Not yet closed.
     - ECO sign-off slack, see runs/26
   * - ECO14
     - Design repair judges the new tap nets by their global-route estimate. One of 180 um, from a BUFx2 beside its
       start driver, came out at 320.14 ps against the 320 ps slew limit at SS when routed, and the routed slew stage
       had no twin left to swap.
     - medium
     - Design repair keeps 10% of slew and capacitance in hand (e78be70). Not yet closed, since its run stopped in
       the route passes.
     - ECO's routed slew stage and sign-off, see runs/27

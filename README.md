# ravine-psc

ravine-psc is one PPI scan-converter engine of a marine radar display processor. It takes radar spokes over
AXI4-Stream, writes each spoke's echoes into a 256 x 256 persistence image held in SRAM with max-hold, ages the image
with a programmable per-age decay, and streams the image in raster order to the display pipeline. It is built in
ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts and our own Tcl hooks: a partition `psc_quadrant` with eight
256x64 bank macros, hardened once and placed four times, and a top `ravine_psc` whose central spine holds the spoke
intake, the table walker with four 2048x39 table macros and two 256x32 spoke buffers, the raster merge and the APB
registers.

![Routed top: four partition copies around the spine](runs/ravine_psc_routed.png)

## Status

**Release 1.0 is commit 5d15c94, and it is signed off.** One `make signoff` from a clean checkout of 5d15c94 into
an empty build folder, left alone until it ended, built both levels to GDS and gave SIGNOFF PASS at both levels in
both modes, SIGNOFF PASS again under `signoff run --release` at both levels on the same databases, and a pass from
every one of our own checks and simulations (runs/21). `signoff/pending` lists no open item. The git tag
`release-1.0` marks the commit. Its RTL, constraints and flow scripts are unchanged since, so `make` still builds
its databases.

The closure work of the design review is in 5d15c94 (DR19 to DR28 in `doc/design_review.rst`): a minimum sweep
interval of 11,264 cycles from the worst-case pass, BIST only after the partitions drain, the partition's unread
`ras_sof` removed, a pass revolution copy in each bank, the partition's own bench as its design bench, a top clock
tree balanced at both corners, 35 ps of hold kept after the top's global routing, a routed ECO that climbs the clock
branch of a hold miss, and a flow mode that repairs hold from the reset pins with the inputs taken 15 ps early.

**Release 1.1 adds sector blanking as a functional ECO on release 1.0's final top, and it is not signed off.** The
RTL, bench and model changes are one patch, `eco/eco1/eco1.patch`, which `make eco1-source` applies to a copy under
`build/ravine_psc_eco1/src`. The ECO level's bench passes on the patched RTL (`make test`). The layout ECO
(`eco/eco1/`, `make eco1`) routes the changed nets in a scratch session in which every kept wire is a special net,
so that the router moves none of the wires that the ECO keeps, and encodes the routed wires back by name (runs/25).

The ECO of cabacb6 ran to GDS (360 cells added, 770 nets routed again by sign-off's count, main stage 30 min against
about 5 h for a top build) and was signed off with `--record` (runs/26). Of the 30 checks that judged it, 27 passed,
among them equiv and rtl against the patched RTL, gatesim, mutants, coverage, frozen, goals, power, ir and lvs. Three
failed.

- routing and drc: 103 corner-spacing violations between the ECO's wires and kept wires, which the scratch router
  does not judge against special nets.
- slack: hold at FF -0.4 ps from one new flop into the scan input of another, which the ECO's own session had read
  at +29.6 ps or better. A fresh session on the same database read -0.4 ps, as sign-off did.

The ECO now judges its routed rounds in a fresh session and checks each clean route in a fresh session with every
net regular (15603de). That check finds the 103 violations. Routing both nets of each violation again did not
converge, and a trial of keeping the nets at each violation regular for the router to mend (400b7f1) still had 208
violations when we stopped it. The ECO now routes its nets at each violation again with a routing obstruction over
the gap between the two corners. In the run of 30f34f4 its route passes converged after twelve passes with no
corner left at the ECO's nets by its own check, and its new paths read +10.8 ps of setup at SS and +10.6 ps of hold
at FF in a fresh session (runs/27). Its routed slew stage then stopped on one tap net 0.14 ps over the slew limit,
so that database has no GDS and no sign-off. The run of the fix (e78be70) stopped after fourteen route passes on one
router marker that stayed between the same two nets. Nets near a marker that comes back are now routed again with
it, and the route may take twenty-four passes (cd208b9). At 6 threads that commit's first routed round closed after
fifteen passes with no corner at the ECO's nets. At 8 threads it left one net at one corner, and its second round
read +11.9 ps of setup at SS and +11.3 ps of hold at FF on the new paths (runs/28). Both runs stopped after their
route passes, since the script was edited in the checkout while the flow read it, and neither wrote a database.
The ECO level has no SIGNOFF PASS.

The top of 5d15c94, rebuilt on this machine, printed the figures of runs/21 in its routed ECO, and its sign-off with
the present benches gave SIGNOFF PASS with the timing, port skew and drop of runs/21 (runs/24).

The benches of both levels now also see BIST fail. Own SRAM models take stuck-at, transition and coupling faults by
plusarg, and every fault run finds the exact bit (`doc/specification.rst`, BIST). The top bench asserts the raster
pace that the interface states. The partition, rebuilt from 5d15c94, came out identical to runs/21 and passed its
whole sign-off again with these benches, gate simulation of the fault runs included (runs/22).

## Targets and results

All figures are from the clean run of commit 5d15c94 (runs/21).

| target | required | measured | run |
|---|---|---|---|
| clock, partition | 889 ps at SS 0.63 V 100 C, hold at FF | setup +5.8 ps at SS, hold +5.0 ps at FF, both modes | partition sign-off, runs/21 (5d15c94) |
| clock, top | 889 ps at SS 0.63 V 100 C, hold at FF | setup +21.8 ps at SS, hold +10.0 ps at FF, both modes | top sign-off, runs/21 (5d15c94) |
| clock, across the hierarchy | the same | setup +9.7 ps at SS, hold +5.2 ps at FF, both modes | own flat timing check, runs/21 (5d15c94) |
| port registers of the top | within 5% of the period (44.45 ps) of the mean clock arrival | 40.8 ps | top sign-off, runs/21 (5d15c94) |
| static IR drop, partition | 0.5% of 0.7 V at virus power (its share of 3% at 1.25 times) | VDD 0.408% (2.86 mV at delaybuf_0_clk), VSS 0.378% (2.65 mV at delaybuf_0_clk) at 31.03 mW | partition sign-off, runs/21 (5d15c94) |
| static IR drop, top | 1.6% at virus power (its share of 3% at 1.25 times) | VDD 0.847% (5.93 mV at clkbuf_leaf_39_clk_regs), VSS 1.073% (7.51 mV at wire6280) at 151.98 mW | top sign-off, runs/21 (5d15c94) |
| static IR drop, engine | 3% (19 mV) at 1.25 times the virus power | VDD 1.569% (10.98 mV), VSS 1.814% (12.70 mV), top and partition added | own check, runs/21 (5d15c94) |
| SLVT share | at most 28% of cells | 1.36% of the engine | own check, runs/21 (5d15c94) |
| partition utilization | 52% (50% to 55% accepted) | 50.86% of the core left by the banks | own check, runs/21 (5d15c94) |
| channel width | at most 12 um | 10.068 um | own check, runs/21 (5d15c94) |
| outline | 19,412 um2 partition, 122,491 um2 top | 19,412 um2 and 122,491 um2 | sign-off goals, runs/21 (5d15c94) |
| update rate (bench) | at least 2,000 per 1,000 cycles | 2,000 | top bench `+test=workload`, runs/21 (5d15c94) |
| idle sweep pass (bench) | at most 512 cycles | 512 | both benches, runs/21 (5d15c94) |
| coverage | 90% of lines and branches at each level | partition bench 100% and 99.3%, top bench 99.8% and 98.7% | sign-off, runs/21 (5d15c94) |

Power and drop rest on the fixed SRAM power figures, and timing through the SRAMs rests on typical-only views, so
those figures are estimates (`doc/power.rst`).

## Exit criteria

| criterion | evidence | run |
|---|---|---|
| one clean full run passes sign-off at both levels, timing closed in both modes | SIGNOFF PASS psc_quadrant (29 checks) and ravine_psc (30 checks), func and shift at SS, TT and FF, with and without the release bars; flat timing PASS in both modes | runs/21 (5d15c94) |
| IR target met, with virus power and worst instance per rail and level | partition 31.03 mW, VDD 2.86 mV and VSS 2.65 mV at delaybuf_0_clk; top 151.98 mW, VDD 5.93 mV at clkbuf_leaf_39_clk_regs, VSS 7.51 mV at wire6280; engine 12.70 mV (1.814%) at 1.25 times | runs/21 (5d15c94), `doc/power.rst` |
| BIST and scan shift pass in simulation on the final netlists | the sign-off's gate-level runs of the design benches, `+test=bist` among them, on both final netlists; `make scan-shift` through all 4 partition and 21 top chains | runs/21 (5d15c94) |

## Sign-off

`make signoff` builds both levels from synthesis to GDS, writes the partition's views, runs the `signoff` command at
each level, then `signoff run --release` at both levels and our own checks. The machine's `signoff` command is the
sign-off of record; only SIGNOFF PASS is signed off.

Our own checks cover what the command does not measure: `scripts/scan_shift.py` (a pattern through every chain of
both final netlists), `scripts/reset_x_check.py` (a four-state Icarus simulation in which no control output is
unknown after reset), `scripts/flat_timing.tcl` (both levels' final netlists and parasitics in one OpenSTA session,
both modes, SS and FF), and the SLVT share, partition utilization, channel width, M6 stripe, bump and IR scripts
under `scripts/`. Each was seen to fail on a doctored input. Neither SDC limits clock-path slew, so no clock-pin slew
script is needed.

`make handoff` builds the hand-off views from the routed databases (`doc/integration.rst`).

## Open

`signoff/pending` lists no open item. These are the known weaknesses.

- `runs/signoff.csv` holds the figures of the partition of runs/22 and the top of runs/24, both rebuilt from 5d15c94
  and signed off again with `--record` on the present benches (SIGNOFF PASS at both levels, runs/26). It holds no
  row of the ECO level, and none from a clean run of one commit.
- The sweep bound of 11,070 cycles keeps a term that no walk has been shown to reach; the directed walk reaches 3,789.
- The flow's own mode takes the inputs 15 ps ahead of the top's mean to cover the flat check's reference, which lay
  9.0 ps earlier at FF in runs/20. The tree stage and the repair after global routing stopped short of their hold
  margins (+4.6 ps and +6.7 ps in the flow's terms) on port paths, and the routed ECO judges port paths against the
  reference register of the tree stage (runs/21).
- The top closes hold on the routed layout only by Vt swaps, since the routed repair with new cells crashed the
  detailed router in runs/12 and, run after the route stage, routes every net again (runs/20). The global-route
  estimate overstates the load of short wires, and the 35 ps margin after global routing stands in for it.
- Mutants that survive the design benches: in the partition, a bank clock gate held open (only the bank's clock
  activity changes); at the top and at the ECO level, a fourth sweep grant in a row (only the timing of raster beats
  changes, which the interface leaves free). None is listed as kept. The inverted March element direction is now
  caught by the coupling-fault runs.
- The top bench's runs take about 60 s on this machine, over the 40 s that keeps gate simulation and mutants quick.
  The top and ECO benches are at the limit of twelve runs, so the sector runs follow the `merge` run in one
  simulation and the top's fault BIST follows `bist_drain`.
- Updates outrank the readout in every bank, so a bank that takes a new word every second cycle, the bank rule's
  limit, stops its quadrant's readout and then the raster output until that stream ends. The partition bench's
  workload run measures it (0 words in 384 cycles with four banks at the limit, 162 with the column run during a
  pass), and the specification (Readout, Credit loops) states it. No bench checks the raster output for gaps.
- The raster pace assertion reads the bank writes of the SRAM models, not the bank grants, since a bench may not
  reach into the design. It allows a cycle without a beat from 10 cycles before a bank write to 11 after it.

### Release 1.1

- The ECO level has no SIGNOFF PASS. Its first complete sign-off (runs/26, ECO of cabacb6) failed routing, drc and
  slack, and no run of the fixes has reached its end. Its release bars, our own checks on its top and `make handoff`
  of release 1.1 have not run. Scan shift through the lengthened chain and the reset check passed on the database of
  cabacb6 only.
- The scratch router does not see corner spacing against kept wires. The check in a fresh session finds the
  violations, and the ECO routes its nets at them again with an obstruction over each gap. Each check still finds
  new corners beside other kept wires, so the first routed round takes twelve to eighteen passes and most of two
  hours (runs/27, runs/28), and no sign-off has yet judged a route made this way.
- The 8-thread run of cd208b9 left one ECO net at one kept corner through two checks. 7c4610b routes the nets near
  such markers again once before leaving them to sign-off. That step has not acted in a run.
- Two extractions of the same port path at FF (release 1.0's final SPEF and the ECO's own) put the capture clock of
  ``u_raster_merge.m_axis_raster_tlast`` 4.3 ps apart, on a clock leaf that the ECO did not touch, and the path's
  hold from +5.2 ps to +1.0 ps in the flow's mode (runs/28). We did not find the cause.
- Design repair judges the new tap nets by their global-route estimate, and one tap net came out 0.14 ps over the
  slew limit when routed in the run of 30f34f4. Repair now keeps 10% of slew and capacitance in hand (e78be70).
  Its run stopped in the route passes (runs/27), so the margin is untried on a routed database.
- The ECO's route does not repeat exactly at 8 threads. The 8-thread runs of bb9446e and cd208b9 printed the same
  counts line for line through twelve passes, but the run of 7c4610b, beside a CI run, differed from its first
  check, and two runs of one commit differed in runs/27. We did not find the cause.
- The ECO's long session reads routed timing that a fresh session does not confirm (ECO13). We did not find which
  state of the session causes it. Its figures now only size the mending, and a fresh session judges each round.
- The top's setup slack at SS fell from +21.8 ps (release 1.0) to +10.1 ps in the ECO of cabacb6, on the read data
  path under the pclk-to-clk crossing bound, which the ECO's own setup target of 10 ps allows.
- Nets that the ECO routes again without a pin change depend on guides: incremental global routing gave some of them
  none, and they stayed open. The ECO now reconnects one pin of each, writes the guides that they had before for any
  that still has none, and stops on any net of two pins or more without wires.
- Global routing in the ECO's session has no wire model for the nets that keep their wires, so its whole-design
  figures (-86.0 ps of hold at SS, +63.7 ps of setup) and the new paths' setup through start nets are not
  trustworthy.
- One clean `make signoff` takes longer than a working session on this machine: about 4 h for the partition, 5 h for
  the top, and more than an hour for the ECO and the sign-off runs. runs/21 took 4 h 41 min on a faster machine.
- The design review of the change (ECO1 to ECO8 in `doc/design_review.rst`) found no fault in the function. ECO9 to
  ECO14 are faults of the layout ECO found while routing and signing it off (runs/25 to runs/27).
- The ECO level's bench sees a write of SECTOR_BLANK land on the same edge as a header only by reading the RTL; the
  ports cannot aim at that edge.

## Build

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, the Debian package
`rumur`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI steps: model tests, case check, lock, design and bench sign-off checks at both levels and at the ECO level, mutants and coverage at both levels, the partition flow through placement with the floorplan and scan check, the top's synthesis and the ECO's, and the early sign-off runs |
| `make signoff` | both levels to GDS, the sign-off command at each level with and without the release bars, our own checks, then the same for release 1.1's ECO |
| `make handoff` | the hand-off views of both levels from the routed databases into `build/handoff` |
| `make pictures` | the routed top and the drop maps of both levels into `build/pictures` |
| `make quadrant-finish`, `make quadrant-views` | the partition to GDS, and its abstract and one timing model per corner from the routed database |
| `make top-eco` | the top's routed ECO, which swaps cells between their LVT and SLVT twins against slew, late port registers, setup and hold |
| `make top-finish` | the top to GDS on the partition's views, with the partition's GDS merged in |
| `make eco1` | release 1.1: the patched sources, their synthesis, the layout ECO on release 1.0's final top and its routed slew stage into `build/ravine_psc_eco1` |
| `make eco1-bench`, `make eco1-signoff`, `make eco1-checks` | the ECO level's bench, its sign-off, and our own checks on its databases |
| `make top-bumps` | writes the bump sources of `signoff/ravine_psc.bumps.toml` from the top's floorplan |
| `make signoff-checks`, `make scan-shift`, `make reset-x-check` | our own checks alone |
| `make model` | the two Murphi models (bank pipeline, APB bridge) |
| `make -C model cases` | regenerates the bench data in `tests/cases` from the reference model |

CI runs `.ci/run`, which calls `make test`. The partition's placement, about 25 minutes on this machine's 2.0 GHz
cores, sets its length, and the benches, mutants, coverage and syntheses run beside it. A run on a clean clone of
695974a with an empty HOME took 33 minutes beside the ECO's layout run. The ECO level's mutants and coverage run
only in its sign-off under `make signoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psc_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench, the partition bench, and the scan and reset benches |
| `model/` | the Python reference model, its tests, the case generators and the Murphi models |
| `tests/cases/` | bench data generated by `model/make_cases.py` and `model/make_quadrant_cases.py` |
| `constraints/` | the SDC of each level, both modes in one file selected by `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and hooks of each level, level-neutral scripts in `flow/common/`, and the hand-off |
| `eco/` | functional ECOs on the released top, each a patch of the sources and a script on the final database |
| `signoff/` | sign-off configurations, the locked limits, the bump sources and the open items |
| `scripts/` | the CI and sign-off scripts and our own checks |
| `doc/` | specification, interface, power and IR results, integration notes and design review |
| `runs/` | run table, run records, recorded sign-off figures and pictures |

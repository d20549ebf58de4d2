# ravine-psc

ravine-psc is one PPI scan-converter engine of a marine radar display processor. It takes radar spokes over
AXI4-Stream, writes each spoke's echoes into a 256 x 256 persistence image held in SRAM with max-hold, ages the image
with a programmable per-age decay, and streams the image in raster order to the display pipeline. It is built in
ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts and our own Tcl hooks: a partition `psc_quadrant` with eight
256x64 bank macros, hardened once and placed four times, and a top `ravine_psc` whose central spine holds the spoke
intake, the table walker with four 2048x39 table macros and two 256x32 spoke buffers, the raster merge and the APB
registers.

![Routed top of a694794: four partition copies around the spine](runs/ravine_psc_routed.png)

## Status

**The present design is signed off at commit a694794.** Its top carries the walker's BIST fix described below, and its
partition is that of release 1.0. The partition was built from an empty build folder at 7291140, whose partition
sources and scripts are those of a694794, and came out byte for byte as in release 1.0's run (runs/21). `make signoff`
of a694794 then built the top on it to GDS in the same folder. Both levels gave SIGNOFF PASS in both modes, and again
under `signoff run --release` on the same databases. Every one of our own checks and simulations passed, and `make
handoff` wrote the views of both levels (runs/29). `signoff/pending` lists no open item. Later commits change
documents and run records, except fc590fe, which changes the top bench (below). The run was not one clean `make
signoff` of one commit, since the partition came from another checkout and the top's sign-off ran a second time after
its figures were recorded. A clean `make signoff` of db4f3a4 then rebuilt both levels from an empty folder, and its
partition views and the top's final database, DEF and netlist came out byte for byte as those signed off. Both levels
gave SIGNOFF PASS there, the partition also under the release bars, and scan shift and the reset check passed. Its
top's release run and our own checks had not ended when this was written (runs/30).

**The top bench of fc590fe is newer than that sign-off.** It adds three checks (a core reset at the walker's index
read, the first pass after the core reset and after BIST) and changes no RTL or script (runs/31). The new checks pass
on the RTL, in CI and in the sign-off's gate-level runs on the top's synthesized netlist, but the new bench has not
run on the top's final netlist.

**Release 1.0 is commit 5d15c94, and it is signed off.** One `make signoff` from a clean checkout of 5d15c94 into
an empty build folder, left alone until it ended, built both levels to GDS and gave SIGNOFF PASS at both levels in
both modes, SIGNOFF PASS again under `signoff run --release` at both levels on the same databases, and a pass from
every one of our own checks and simulations (runs/21). The git tag `release-1.0` marks the commit, and `make` at that
tag builds its databases.

The closure work of the design review is in 5d15c94 (DR19 to DR28 in `doc/design_review.rst`): a minimum sweep
interval of 11,264 cycles from the worst-case pass, BIST only after the partitions drain, the partition's unread
`ras_sof` removed, a pass revolution copy in each bank, the partition's own bench as its design bench, a top clock
tree balanced at both corners, 35 ps of hold kept after the top's global routing, a routed ECO that climbs the clock
branch of a hold miss, and a flow mode that repairs hold from the reset pins with the inputs taken 15 ps early.

**Release 1.0's top has a BIST defect that the present design mends.** During BIST the intake empties both
spoke-buffer slots and starts again at slot 0, but release 1.0's walker keeps its take pointer. After an odd number
of spokes since the last core reset or BIST, the first spoke after BIST is never walked, STATUS.IDLE stays 0, and
every table write and BIST START is refused until a core reset. The walker now sets its take pointer to slot 0 while
its BIST runs, as the intake does (`doc/specification.rst`, BIST). The other state that BIST clears on one side of an
interface between the top's units and the partitions is kept or cleared alike on both sides. The top bench's
`+test=bist` run ends with the failing sequence, which fails on release 1.0's RTL and passes on the present RTL and
on the present top's final netlist (runs/29). The integration notes give release 1.0's software workaround, a core
reset after BIST. The change went into the layout by a new run of the top, and the partition's RTL is unchanged.

**Release 1.1, sector blanking as a functional ECO on release 1.0's final top, is not signed off and is set aside.**
Its patch, scripts and sign-off configuration (`eco/eco1/`, `signoff/ravine_psc_eco1.toml`) are built on release
1.0's RTL and top and run at commit 7291140. The walker's fix changed the top's RTL, so they are not part of `make`,
`make signoff` or CI. At that commit the ECO level's bench passes on the patched RTL, its first complete sign-off
(ECO of cabacb6) failed routing, drc and slack (runs/26), and the runs of its fixes stopped in their route passes
(runs/27, runs/28). Its open items are listed under Open.

The benches of both levels also see BIST fail. Own SRAM models take stuck-at, transition and coupling faults by
plusarg, and every fault run finds the exact bit (`doc/specification.rst`, BIST). The top bench asserts the raster
pace that the interface states. Both levels' gate simulations run the fault cases on the final netlists (runs/22,
runs/29).

## Targets and results

All figures are from the sign-off of the top of a694794 and its partition (runs/29).

| target | required | measured | run |
|---|---|---|---|
| clock, partition | 889 ps at SS 0.63 V 100 C, hold at FF | setup +5.8 ps at SS, hold +5.0 ps at FF, both modes | partition sign-off, runs/29 (7291140) |
| clock, top | 889 ps at SS 0.63 V 100 C, hold at FF | setup +2.7 ps at SS, hold +2.2 ps at FF, both modes | top sign-off, runs/29 (a694794) |
| clock, across the hierarchy | the same | setup +2.7 ps at SS, hold +2.2 ps at FF, both modes | own flat timing check, runs/29 (a694794) |
| port registers of the top | within 5% of the period (44.45 ps) of the mean clock arrival | 27.5 ps | top sign-off, runs/29 (a694794) |
| static IR drop, partition | 0.5% of 0.7 V at virus power (its share of 3% at 1.25 times) | VDD 0.407% (2.85 mV at delaybuf_0_clk), VSS 0.373% (2.61 mV at delaybuf_0_clk) at 31.04 mW | partition sign-off, runs/29 (7291140) |
| static IR drop, top | 1.6% at virus power (its share of 3% at 1.25 times) | VDD 0.855% (5.98 mV at wire6295), VSS 1.059% (7.41 mV at wire6295) at 151.86 mW | top sign-off, runs/29 (a694794) |
| static IR drop, engine | 3% (19 mV) at 1.25 times the virus power | VDD 1.576% (11.03 mV), VSS 1.791% (12.53 mV), top and partition added | own check, runs/29 (a694794) |
| SLVT share | at most 28% of cells | 1.37% of the engine | own check, runs/29 (a694794) |
| partition utilization | 52% (50% to 55% accepted) | 50.86% of the core left by the banks | own check, runs/29 (7291140) |
| channel width | at most 12 um | 10.068 um | own check, runs/29 (a694794) |
| outline | 19,412 um2 partition, 122,491 um2 top | 19,412 um2 and 122,491 um2 | sign-off goals, runs/29 |
| update rate (bench) | at least 2,000 per 1,000 cycles | 2,000 | top bench `+test=workload`, runs/29 (a694794) |
| idle sweep pass (bench) | at most 512 cycles | 512 | both benches, runs/29 |
| coverage | 90% of lines and branches at each level | partition bench 100% and 99.3%, top bench 99.8% and 98.7% | sign-off, runs/29 |

Power and drop rest on the fixed SRAM power figures, and timing through the SRAMs rests on typical-only views, so
those figures are estimates (`doc/power.rst`).

## Exit criteria

| criterion | evidence | run |
|---|---|---|
| one full run passes sign-off at both levels, timing closed in both modes | SIGNOFF PASS psc_quadrant (29 checks) and ravine_psc (30 checks), func and shift at SS, TT and FF, with and without the release bars; flat timing PASS in both modes | runs/29 (partition 7291140, top a694794), and the clean run of runs/21 (5d15c94) for release 1.0 |
| IR target met, with virus power and worst instance per rail and level | partition 31.04 mW, VDD 2.85 mV and VSS 2.61 mV at delaybuf_0_clk; top 151.86 mW, VDD 5.98 mV and VSS 7.41 mV at wire6295; engine 12.53 mV (1.791%) at 1.25 times | runs/29, `doc/power.rst` |
| BIST and scan shift pass in simulation on the final netlists | the sign-off's gate-level runs of the design benches, `+test=bist` with the spoke after BIST and the fault runs among them, on both final netlists; `make scan-shift` through all 4 partition and 21 top chains | runs/29 |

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

- The present design's sign-off is not that of one clean `make signoff` of one commit (runs/29). The clean run of
  db4f3a4 rebuilt the same databases and passed sign-off at both levels, but its top's release run and our own
  checks did not end (runs/30).
  Release 1.0's views do not carry the walker's fix.
- The top's setup slack at SS is +2.7 ps, on the APB read data path from a pclk register under the pclk-to-clk
  crossing bound of one core period (runs/29). Release 1.0 had +21.8 ps, and the path left it +26.2 ps.
- A clean `make signoff` of the two levels took 4 h 41 min in runs/21. In runs/29 the partition took 6,049 s, its
  sign-off 850 s and the top 9,291 s to GDS.
- `runs/signoff.csv` holds the figures of the partition of runs/22, rebuilt from 5d15c94 and byte for byte the
  partition of runs/29, and of the top of a694794 (runs/29), recorded with `--record` on the present benches. It holds
  no row of the ECO level, and none from a clean run of one commit.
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
- The top bench of fc590fe has not run on the top's final netlist. Its new checks (a core reset at the walker's index
  read, the first pass after the core reset and after BIST) passed on the RTL, in CI and on the synthesized netlist
  (runs/31).
- The top bench's runs take about 60 s on this machine, over the 40 s that keeps gate simulation and mutants quick.
  The top bench is at the limit of twelve runs, so the top's fault BIST follows `bist_drain` and the spoke after BIST
  follows the other phases of `bist` in one simulation.
- Updates outrank the readout in every bank, so a bank that takes a new word every second cycle, the bank rule's
  limit, stops its quadrant's readout and then the raster output until that stream ends. The partition bench's
  workload run measures it (0 words in 384 cycles with four banks at the limit, 162 with the column run during a
  pass), and the specification (Readout, Credit loops) states it. No bench checks the raster output for gaps.
- The raster pace assertion reads the bank writes of the SRAM models, not the bank grants, since a bench may not
  reach into the design. It allows a cycle without a beat from 10 cycles before a bank write to 11 after it.

### Release 1.1

These hold at commit 7291140, where the ECO runs.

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
| `make test` | the CI steps: model tests, case check, lock, design and bench sign-off checks at both levels, mutants and coverage at both levels, the partition flow through placement with the floorplan and scan check, the top's synthesis, and the early sign-off runs |
| `make signoff` | both levels to GDS, the sign-off command at each level with and without the release bars, and our own checks |
| `make handoff` | the hand-off views of both levels from the routed databases into `build/handoff` |
| `make pictures` | the routed top and the drop maps of both levels into `build/pictures` |
| `make quadrant-finish`, `make quadrant-views` | the partition to GDS, and its abstract and one timing model per corner from the routed database |
| `make top-eco` | the top's routed ECO, which swaps cells between their LVT and SLVT twins against slew, late port registers, setup and hold |
| `make top-finish` | the top to GDS on the partition's views, with the partition's GDS merged in |
| `make top-bumps` | writes the bump sources of `signoff/ravine_psc.bumps.toml` from the top's floorplan |
| `make signoff-checks`, `make scan-shift`, `make reset-x-check` | our own checks alone |
| `make model` | the two Murphi models (bank pipeline, APB bridge) |
| `make -C model cases` | regenerates the bench data in `tests/cases` from the reference model |

CI runs `.ci/run`, which calls `make test`. The partition's placement sets its length, and the benches, mutants,
coverage and synthesis run beside it. The ECO of release 1.1 (`eco/eco1/`, `make eco1` and its targets) runs only
at commit 7291140, from a checkout of that commit.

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

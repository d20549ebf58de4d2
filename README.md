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

**The design of commit fcb06b9 is signed off.** One `make signoff` from a clean checkout of fcb06b9 into an empty
build folder, left alone until it ended, built both levels to GDS and gave SIGNOFF PASS at both levels in both modes,
and every one of our own checks and simulations passed (runs/18). Its partition views and the top's databases equal
those of runs/15 byte for byte.

The commits after fcb06b9 carry the closure work of the design review (DR19 to DR27 in `doc/design_review.rst`): a
minimum sweep interval of 11,264 cycles from the worst-case pass, BIST only after the partitions drain, the
partition's unread `ras_sof` removed, a pass revolution copy in each bank, the partition's own bench as its design
bench, a top clock tree balanced at both corners, 35 ps of hold kept after the top's global routing, and a routed
ECO that climbs the clock branch of a hold miss. They pass CI, and the partition built with them passes sign-off,
with the release bars too (runs/17, runs/20). A build of the top with them (runs/20) closes timing in the top's
sign-off with setup +16.0 ps at SS and hold +1.6 ps at FF, but our flat timing check of both levels together misses
hold by 2.3 to 7.4 ps on two port paths, `scan_in[17]` and `rst_n`. They have not been through one clean `make
signoff`, so **release 1.0 is not declared**: it waits for a fix of those paths and then that run, which also runs
`signoff run --release` at both levels.

## Targets and results

All figures are from the clean run of fcb06b9 (runs/18) unless the run column says otherwise.

| target | required | measured | run |
|---|---|---|---|
| clock, partition | 889 ps at SS 0.63 V 100 C, hold at FF | setup +1.4 ps at SS, hold +5.4 ps at FF, both modes | partition sign-off (runs/18) |
| clock, top | 889 ps at SS 0.63 V 100 C, hold at FF | setup +3.0 ps at SS, hold +1.1 ps at FF, both modes | top sign-off (runs/18) |
| clock, across the hierarchy | the same | setup +0.4 ps at SS, hold +1.1 ps at FF, both modes | own flat timing check (runs/18) |
| static IR drop, partition | 0.5% of 0.7 V at virus power (its share of 3% at 1.25 times) | VDD 0.455% (3.18 mV at delaybuf_37_clk), VSS 0.434% (3.04 mV) at 38.95 mW | partition sign-off (runs/18) |
| static IR drop, top | 1.6% at virus power (its share of 3% at 1.25 times) | VDD 0.926% (6.48 mV at u_quad_nw), VSS 1.084% (7.59 mV at wire6313) at 183.0 mW | top sign-off (runs/18) |
| static IR drop, engine | 3% (19 mV) at 1.25 times the virus power | VDD 1.73% (12.1 mV), VSS 1.90% (13.3 mV), top and partition added | own check (runs/18) |
| SLVT share | at most 28% of cells | 1.70% of the engine | own check (runs/18) |
| partition utilization | 52% | 51.44% of the core left by the banks | own check (runs/18) |
| channel width | at most 12 um | 10.07 um | own check (runs/18) |
| update rate (bench) | at least 2,000 per 1,000 cycles | 2,000 | top bench `+test=workload` |
| idle sweep pass (bench) | at most 512 cycles | 512 | both benches |
| coverage | 90% of lines and branches at each level | partition bench alone 99.4% and 98.7% (3bfcb25), top 100% and 98.9% | CI |

The virus power and drop of fcb06b9 are those of a 640-cycle minimum interval. At the minimum of 11,264 cycles the
partition draws 31.03 mW and drops 0.408% (runs/17).

## Exit criteria

| criterion | evidence | run |
|---|---|---|
| one clean full run passes sign-off at both levels, timing closed in both modes | SIGNOFF PASS psc_quadrant (29 checks) and ravine_psc (30 checks), func and shift at SS, TT and FF; flat timing PASS in both modes | runs/18 |
| IR target met, with virus power and worst instance per rail and level | partition 38.95 mW, VDD 3.18 mV at delaybuf_37_clk, VSS 3.04 mV at clkbuf_2_3_0_g_bank[2]; top 183.0 mW, VDD 6.48 mV at u_quad_nw, VSS 7.59 mV at wire6313; engine 13.28 mV (1.90%) at 1.25 times | runs/18, `doc/power.rst` |
| BIST and scan shift pass in simulation on the final netlists | the sign-off's gate-level runs of the design benches, `+test=bist` among them, on both final netlists; `make scan-shift` through all 4 partition and 21 top chains | runs/18 |

## Sign-off

`make signoff` builds both levels from synthesis to GDS, writes the partition's views, runs the `signoff` command at
each level, and then our own checks. From the next run on it also runs `signoff run --release` at both levels. The
machine's `signoff` command is the sign-off of record; only SIGNOFF PASS is signed off.

Our own checks cover what the command does not measure: `scripts/scan_shift.py` (a pattern through every chain of
both final netlists), `scripts/reset_x_check.py` (a four-state Icarus simulation in which no control output is
unknown after reset), `scripts/flat_timing.tcl` (both levels' final netlists and parasitics in one OpenSTA session,
both modes, SS and FF), and the SLVT share, partition utilization, channel width, M6 stripe, bump and IR scripts
under `scripts/`. Each was seen to fail on a doctored input. Neither SDC limits clock-path slew, so no clock-pin slew
script is needed.

## Open

`signoff/pending` lists no open item.

- The closure commits after fcb06b9 have not been through a clean `make signoff`. Release 1.0 waits for it.
- The flat timing check misses hold at FF and SS on two port paths in the build of runs/20: `scan_in[17]` into
  the walker's first chain register (-2.3 ps, func at FF) and `rst_n` into the core reset synchronizer (-3.3 ps
  at SS and -7.4 ps at FF, shift mode). Port delays count from the mean clock arrival, which
  moves when the partitions' registers join it, and both registers sit far after the mean. The flow's own mode
  also drops the hold check from `rst_n`, so nothing repairs that path. A clean run of this commit would fail there.
- `runs/signoff.csv` holds the partition's figures of runs/17 and the top's of runs/20, with the top's virus power
  at 152.0 mW (183.0 mW at fcb06b9, with the 640-cycle minimum interval).
- The sweep bound of 11,070 cycles keeps a term that no walk has been shown to reach; the directed walk reaches 3,789.
- At fcb06b9 the margins are thin: partition setup +1.4 ps, top setup +3.0 ps, hold +1.1 ps at FF, and the port
  registers sit 43.3 ps from the mean at FF against 44.45 ps. In the builds of the closure commits the partition
  has setup +5.8 ps and hold +5.0 ps (runs/17), and the top setup +16.0 ps and hold +1.6 ps, with the port
  registers 42.0 ps from the mean at SS by the routed ECO's extraction (runs/20).
- The top closes hold on the routed layout only by Vt swaps, since the routed repair with new cells crashed the
  detailed router in runs/12 and, run after the route stage, routes every net again (runs/20). The global-route
  estimate overstates the load of short wires, and the 35 ps margin after global routing stands in for it.
- Mutants that survive the design benches: in the partition, a bank clock gate held open (only the bank's clock
  activity changes) and an inverted March element direction (found only with a faulty memory); at the top, a fourth
  sweep grant in a row (only the timing of raster beats changes, which the interface leaves free). None is listed
  as kept.
- In the top bench's revolution run the raster output gives no beat in three cycles with `tready` high after the
  merge FIFOs have filled, where `doc/interface.rst` says one beat a cycle. Either the design or that sentence is
  wrong; it has not been looked into.

## Build

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, the Debian package
`rumur`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI steps: model tests, case check, lock, design and bench sign-off checks, mutants and coverage at both levels, the partition flow through placement with the floorplan and scan check, the top's synthesis, and the early sign-off runs |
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

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psc_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench, the partition bench, and the scan and reset benches |
| `model/` | the Python reference model, its tests, the case generators and the Murphi models |
| `tests/cases/` | bench data generated by `model/make_cases.py` and `model/make_quadrant_cases.py` |
| `constraints/` | the SDC of each level, both modes in one file selected by `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and hooks of each level, level-neutral scripts in `flow/common/`, and the hand-off |
| `signoff/` | sign-off configurations, the locked limits, the bump sources and the open items |
| `scripts/` | the CI and sign-off scripts and our own checks |
| `doc/` | specification, interface, power and IR results, integration notes and design review |
| `runs/` | run table, run records, recorded sign-off figures and pictures |

# ravine-psc

ravine-psc is one PPI scan-converter engine of a marine radar display processor. It takes radar spokes over
AXI4-Stream, writes each spoke's echoes into a 256 x 256 persistence image held in SRAM with max-hold, ages the image
with a programmable per-age decay, and streams the image in raster order to the display pipeline. It is built in
ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts and our own Tcl hooks: a partition `psc_quadrant` with eight
256x64 bank macros, hardened once and placed four times, and a top `ravine_psc` whose central spine holds the spoke
intake, the table walker with four 2048x39 table macros and two 256x32 spoke buffers, the raster merge and the APB
registers.

![Placed top: four partition copies around the spine](runs/ravine_psc_placed.png)

**Status: not signed off.** Both levels reach GDS. The partition is signed off (SIGNOFF PASS in both modes). The top
is not: its last full sign-off run fails on its VDD drop, slew, a few setup and hold paths and routing markers at
M6 strap ends, as listed under "Open". Each figure below names the record in `runs/` that gives its commit and its command.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, partition | 889 ps at SS 0.63 V 100 C, hold at FF | setup +3.6 ps at SS, hold +5.4 ps at FF, both modes | partition sign-off (runs/08) |
| clock, top | 889 ps at SS 0.63 V 100 C, hold at FF | setup -5.1 ps at SS (1 endpoint), hold -8.1 ps at FF (61 endpoints) | top sign-off (runs/10) |
| static IR drop, partition | 0.5% of 0.7 V at virus power (its share of 3% at 1.25 times) | 0.455% VDD, 0.434% VSS at 38.95 mW | partition sign-off (runs/08) |
| static IR drop, top | 1.6% at virus power (its share of 3% at 1.25 times) | VDD 2.88% (20.2 mV), VSS 1.38% at 182.9 mW; engine on VDD 3.34%, 4.17% at 1.25 times | top sign-off (runs/10) |
| SLVT share | at most 28% of cells | 1.70% of the engine (partition 1.17%, top 5.83%) | own check, runs/10 |
| partition utilization | 52% | 51.44% of the core left by the banks | own check, runs/10 |
| channel width | at most 12 um | 10.07 um | own check, runs/10 |
| update rate (bench) | at least 2,000 per 1,000 cycles | 2,000 | bench `+test=workload` |
| idle sweep pass (bench) | at most 512 cycles | 512 | bench `+test=workload` |
| coverage | 90% of lines and branches at each level | top 100% and 98.9%, partition 100% and 99.3% | CI |

## RTL freeze

The RTL is frozen at commit 5ab8d2e, the last commit that changes `rtl/`. Later RTL changes need a reason from a
report, a review or a failing test. The outlines that 52% utilization of the partition gives are:

| level | die (um) | die_area_um2 |
|---|---|---|
| psc_quadrant | 113.40 x 171.18 | 19,412 |
| ravine_psc | 346.842 x 353.16 | 122,491 |

The partition's core leaves 13,671 um2 beside its eight banks, and its final standard cells take 51.4% of it. The top
follows from the partition: two partitions, two 10 um channels and the 100 um spine wide, two partitions and a
channel high.

## Sign-off

`make signoff` builds both levels from synthesis to GDS, writes the partition's views, runs the `signoff` command at
each level and then our own checks. The last verdicts come from the builds and runs described in runs/08, runs/09
and runs/10, made by those make targets stage by stage (commits 5ab8d2e to 40045fa), not by one uninterrupted
`make signoff` from a clean checkout.

| level or check | verdict | figures |
|---|---|---|
| psc_quadrant, `signoff run` | SIGNOFF PASS, 28 checks passed | setup +3.64 ps, hold +5.42 ps, 38.95 mW, 46,207 cells at synthesis |
| ravine_psc, `signoff run` | SIGNOFF FAIL, 21 checks passed | failed crossings and power (both passed again after configuration fixes), routing, drc, lvs, slack, electrical, ir; 20,942 cells at synthesis |
| scan shift, both levels | PASS | 4 partition chains of 1,890 and 1,891 flops, 21 top chains |
| four-state reset, both levels | PASS | no control output unknown after reset |
| SLVT share | PASS | 1.70% of 221,755 cells |
| partition utilization | PASS | 51.44% |
| channel width | PASS | 10.068 um |
| M6 stripes | PASS | both levels |
| bumps | PASS | 98 sources on all 49 bumps |
| flat timing | FAIL | setup -5.1 ps at SS in func, hold -8.1 ps at FF in both modes, the top's own misses; shift at SS passes |
| IR at 1.25 times the virus power | FAIL | 4.17% on VDD for the engine, against 3% |

Our own checks cover what the command does not measure: `scripts/scan_shift.py` (a pattern through every chain of
both final netlists), `scripts/reset_x_check.py` (a four-state Icarus simulation in which no control output is
unknown after reset), `scripts/flat_timing.tcl` (both levels' final netlists and parasitics in one OpenSTA session,
both modes, SS and FF), and the SLVT share, partition utilization, channel width, M6 stripe, bump and IR scripts
under `scripts/`. Each was seen to fail on a doctored input. Neither SDC limits clock-path slew, so no clock-pin slew
script is needed.

## Open

Each miss also stands in `signoff/pending` with its figure.

- The top's VDD drop is 2.88% at the virus power against its 1.6% share, and the engine's 4.17% at 1.25 times
  against 3%. The partitions' own current crosses the spine's grid to their M6 pins. The spine needs denser M7 and
  wider M8 and M9 straps, which takes the top again from its floorplan (runs/10).
- The top's routing, DRC and LVS show 11 markers and one short at M6 strap ends across partition pins. The strap
  ends are now cut back after the grid (`flow/ravine_psc/trim_straps.tcl`), not yet judged on a routed top.
- The top misses setup by 5.1 ps and hold by 8.1 ps at FF, and the test_mode net breaks the slew limit (1.6 ns). The
  routed repair now runs at the top too and buffers test_mode, not yet judged on a routed top.
- The top's last full run failed crossings and power, which passed again in runs of their own after the configuration
  listed the crossing schemes and the power run kept pclk at 10 ns. No single full run of the top has them together.
- The verdicts come from stage-by-stage builds, not from one `make signoff` from a clean checkout, and the routed
  repair of the partition ran on its routed database rather than inside a clean route stage.
- The partition's setup margin is 3.6 ps, on the factor select from the sweeper's pass revolution, which reaches all
  eight banks.
- At a release only the design's own bench counts, and it alone catches 60% of the partition's mutants.
- Readout forwarding inside a bank is caught only by the timing of the image run; the partition bench needs a case
  that reads a word while an update to it is in the bank pipeline.

## Build

The project needs the machine's `signoff` command (the sign-off of record), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only,
the Debian package `rumur`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI steps: model tests, case check, lock, design and bench sign-off checks, mutants and coverage at both levels, the partition flow through placement with the floorplan and scan check, the top's synthesis, and the early sign-off runs |
| `make signoff` | both levels to GDS, the sign-off command at each level, and our own checks |
| `make quadrant-finish`, `make quadrant-views` | the partition to GDS, and its abstract and one timing model per corner from the routed database |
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
| `model/` | the Python reference model, its tests, the case generator and the Murphi models |
| `tests/cases/` | bench data generated by `model/make_cases.py` |
| `constraints/` | the SDC of each level, both modes in one file selected by `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and hooks of each level, and level-neutral scripts in `flow/common/` |
| `signoff/` | sign-off configurations, the locked limits, the bump sources and the open items |
| `scripts/` | the CI and sign-off scripts and our own checks |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, recorded sign-off figures and layout pictures |

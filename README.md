# ravine-psc

ravine-psc is one PPI scan-converter engine of a marine radar display processor. It takes radar spokes over
AXI4-Stream, writes each spoke's echoes into a 256 x 256 persistence image held in SRAM with max-hold, ages the image
with a programmable per-age decay, and streams the image in raster order to the display pipeline. It is built in
ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts and our own Tcl hooks: a partition `psc_quadrant` with eight
256x64 bank macros, hardened once and placed four times, and a top `ravine_psc` whose central spine holds the spoke
intake, the table walker with four 2048x39 table macros and two 256x32 spoke buffers, the raster merge and the APB
registers.

![Placed top: four partition copies around the spine](runs/ravine_psc_placed.png)

**Status: not signed off.** Both levels reach GDS. The partition is signed off (SIGNOFF PASS in both modes, also from
a clean checkout). The top meets timing, drop, routing, DRC and LVS, and misses one item: a single pin 28 ps over
the slew limit. Our flat timing check also misses on four spoke input paths. Both stand under "Open". Each figure
below names the record in `runs/` that gives its commit and its command.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, partition | 889 ps at SS 0.63 V 100 C, hold at FF | setup +3.6 ps at SS, hold +5.4 ps at FF, both modes (+1.4 ps setup from a clean checkout) | partition sign-off (runs/08, runs/13) |
| clock, top | 889 ps at SS 0.63 V 100 C, hold at FF | setup +8.3 ps at SS, hold +0.2 ps at FF, both modes | top sign-off (runs/12) |
| static IR drop, partition | 0.5% of 0.7 V at virus power (its share of 3% at 1.25 times) | 0.455% VDD, 0.434% VSS at 38.95 mW | partition sign-off (runs/08) |
| static IR drop, top | 1.6% at virus power (its share of 3% at 1.25 times) | VDD 0.926% (6.48 mV at u_quad_nw), VSS 0.833% (5.83 mV at clkbuf_leaf_53_clk_regs) at 183.0 mW | top sign-off (runs/12) |
| static IR drop, engine | 3% (19 mV) at 1.25 times the virus power | VDD 1.73% (12.1 mV), VSS 1.58% (11.1 mV), top and partition added | own check, runs/12 |
| SLVT share | at most 28% of cells | 1.69% of the engine (partition 1.17%, top 5.37%) | own check, runs/12 |
| partition utilization | 52% | 51.44% of the core left by the banks | own check, runs/12 |
| channel width | at most 12 um | 10.07 um | own check, runs/12 |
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
each level and then our own checks. It has not yet run to its end from a clean checkout: the run of commit 5325c76
passed the partition's steps and was stopped in the top's placement (runs/13). The top's verdicts below come from
the make targets stage by stage (commits 0e958f3 to dd2aa71, runs/12), on the partition's views of runs/08.

| level or check | verdict | figures |
|---|---|---|
| psc_quadrant, `signoff run` | SIGNOFF PASS, 29 checks passed | setup +1.45 ps, hold +5.42 ps, 38.95 mW, 46,207 cells at synthesis (clean checkout of 5325c76, runs/13) |
| ravine_psc, `signoff run` | SIGNOFF FAIL: electrical open; routing, ir, drc, lvs and slack failed only on their pending rows, which the run found stale and which are now removed; 23 checks passed | setup +8.3 ps, hold +0.2 ps, 0 router markers, 0 DRC markers, drop 0.93%, 183.0 mW, 20,942 cells at synthesis (runs/12) |
| scan shift, both levels | PASS | 4 partition chains of 1,890 and 1,891 flops, 21 top chains |
| four-state reset, both levels | PASS | no control output unknown after reset |
| SLVT share | PASS | 1.69% of 224,332 cells |
| partition utilization | PASS | 51.44% |
| channel width | PASS | 10.068 um |
| M6 stripes | PASS | both levels |
| bumps | PASS | 980 sources on all 49 bumps, no other feed |
| flat timing | FAIL | setup -15.9 ps at SS in func on 4 spoke input paths; hold and shift pass |
| IR at 1.25 times the virus power | PASS | 12.08 mV (1.73%) on VDD for the engine |

Our own checks cover what the command does not measure: `scripts/scan_shift.py` (a pattern through every chain of
both final netlists), `scripts/reset_x_check.py` (a four-state Icarus simulation in which no control output is
unknown after reset), `scripts/flat_timing.tcl` (both levels' final netlists and parasitics in one OpenSTA session,
both modes, SS and FF), and the SLVT share, partition utilization, channel width, M6 stripe, bump and IR scripts
under `scripts/`. Each was seen to fail on a doctored input. Neither SDC limits clock-path slew, so no clock-pin slew
script is needed.

## Open

Each miss also stands in `signoff/pending` with its figure.

- One pin of the top, `_24696_/B`, is 28 ps over the 320 ps slew limit at SS. Its BUFx2 driver feeds a long wire,
  and the routed ECO's SLVT twin did not reach the limit. It needs a buffer in the tree stage's slew repair.
- Our flat timing check misses setup by 15.9 ps at SS on four spoke input paths. It counts the port budgets from the
  mean clock arrival of every register of the engine, which lies later than the top's own reference, under which
  the top's sign-off gives +8.3 ps. The tree stage's 20 ps hold margin gave those inputs five delay cells each.
- `make signoff` has not yet run to its end from a clean checkout (runs/13). The top's verdicts come from stage
  builds on the partition's views of runs/08, while the clean run's partition ended with 1.4 ps of setup margin
  instead of 3.6 ps.
- The routed repair crashed the top's detailed router (DRT-1231), so the top closes timing at the tree stage with
  margins instead, and mends only what keeps its footprint after routing.
- The partition's setup margin is under 4 ps, on the factor select from the sweeper's pass revolution, which reaches
  all eight banks.
- At a release only the design's own bench counts, and it alone catches 60% of the partition's mutants.

## Build

The project needs the machine's `signoff` command (the sign-off of record), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only,
the Debian package `rumur`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI steps: model tests, case check, lock, design and bench sign-off checks, mutants and coverage at both levels, the partition flow through placement with the floorplan and scan check, the top's synthesis, and the early sign-off runs |
| `make signoff` | both levels to GDS, the sign-off command at each level, and our own checks |
| `make quadrant-finish`, `make quadrant-views` | the partition to GDS, and its abstract and one timing model per corner from the routed database |
| `make top-eco` | the top's routed ECO, which swaps cells for their SLVT twins against slew and late port registers |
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

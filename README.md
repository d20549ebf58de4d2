# ravine-psc

ravine-psc is one PPI scan-converter engine of a marine radar display processor. It takes radar spokes over
AXI4-Stream, writes each spoke's echoes into a 256 x 256 persistence image held in SRAM with max-hold, ages the image
with a programmable per-age decay, and streams the image in raster order to the display pipeline. It is built in
ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts and our own Tcl hooks: a partition `psc_quadrant` with eight
256x64 bank macros, hardened once and placed four times, and a top `ravine_psc` whose central spine holds the spoke
intake, the table walker with four 2048x39 table macros and two 256x32 spoke buffers, the raster merge and the APB
registers.

![Placed top: four partition copies around the spine](runs/ravine_psc_placed.png)

**Status: not signed off.** The RTL, testbench, models, constraints and the flow through placement exist at both
levels. Clock trees, routing, GDS and the full sign-off run are the next work. Each figure below names the record in
`runs/` that gives its commit and its command.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock | 889 ps at SS 0.63 V 100 C | placed, ideal clocks: partition WNS -2.2 ps (TNS -2.2 ps), top's own paths +25.7 ps | partition placement, top placement |
| static IR drop per rail, 1.25 x virus power | 3% (partition share 0.5%, top 1.6% at virus power) | partition placed, vectorless estimate: 0.47% VDD, 0.61% VSS at 1x | early drop of the partition |
| SLVT share | at most 28% of cells | placed: partition 0.1%, top 7.5%; no final layout yet | partition placement, top placement |
| partition utilization | 52% | 48.5% placed, core sized for 52% after the clock tree and hold repair | partition placement |
| channel width | at most 12 um | 10 um by construction of the top floorplan | top placement |
| update rate (bench) | at least 2,000 per 1,000 cycles | 2,000 | update rate |
| idle sweep pass (bench) | at most 512 cycles | 512 | bench `+test=workload` |
| cells | partition 22,000, top 14,000 (estimates) | partition 45,922, top 20,952 at synthesis (flow counts with buffers) | first synthesis, top cell count, top placement |

## Closed and open

Closed at the placement stage:

- The bench passes all ten runs at both levels, and a partition bench passes its four runs beside it.
- The mutant check passes at both levels: 27 of 30 and 19 of 20 in control logic at the top, 27 of 30 and 19 of 20
  at the partition. Coverage at the partition is 100% of lines and 99.3% of branches.
- The bank pipeline and the APB bridge pass their Murphi models (`make model`).
- Both levels place at 889 ps with ideal clocks within 5% of the period, the top counting its own paths. Paths
  through the partitions wait for timing models written after the partition's clock tree. The partition's floorplan
  and scan check and both levels' early sign-off runs pass.

Open:

- At a release only the design's own bench counts, and it alone catches 60% of the partition's mutants. The
  survivors sit in the per-age factor select, the sweep address, `ras_sof` and the BIST read steps, which the top
  bench does not see.
- Coverage at the top level has not been run.
- The bench's runs take about 22 s together against the plan's 20 s.
- The partition's early drop estimate reads 0.61% on VSS against its 0.5% share, with vectorless activity.
- A trial clock tree on the partition missed setup at the bank clock-gate enables by 155 ps after repair and did not
  converge in hold repair on scan paths.
- No clock tree, routing, GDS, coverage, gate-level, equivalence, timing, power or drop sign-off run exists yet.

## Build

The project needs the machine's `signoff` command (the sign-off of record), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, the Debian
package `rumur`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the CI steps: model tests, case check, lock, design, bench and mutant sign-off checks at both levels, the partition flow through placement with the floorplan and scan check, the top's synthesis, and the early sign-off runs |
| `make model` | the two Murphi models (bank pipeline, APB bridge) |
| `make quadrant-place`, `make quadrant-views` | the partition through placement, and its abstract and timing views |
| `make top-place` | the top through placement, on the partition's views |
| `make -C model cases` | regenerates the bench data in `tests/cases` from the reference model |

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psc_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its tests, the case generator and the Murphi models |
| `tests/cases/` | bench data generated by `model/make_cases.py` |
| `constraints/` | the SDC of each level, both modes in one file selected by `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and hooks of each level, and level-neutral scripts in `flow/common/` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the CI script and the floorplan and scan check |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

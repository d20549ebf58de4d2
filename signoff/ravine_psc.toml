include = ["signoff/ravine_psc.limits.toml", "signoff/ravine_psc.bumps.toml"]
design = "design.json"

[files]
synth = "build/ravine_psc/results/asap7/ravine_psc/base/1_2_yosys.v"
odb = "build/ravine_psc/results/asap7/ravine_psc/base/6_final.odb"
gds = "build/ravine_psc/results/asap7/ravine_psc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ravine_psc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ravine_psc.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_2048x39"
lib = { typical = "build/views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/views/fakeram7_256x32.lib" }

[[macro]]
name = "psc_quadrant"
lef = "build/psc_quadrant/views/psc_quadrant.lef"
gds = "build/psc_quadrant/results/asap7/psc_quadrant/base/6_final.gds"
lib = { slow = "build/psc_quadrant/views/psc_quadrant_slow.lib", typical = "build/psc_quadrant/views/psc_quadrant_typ.lib", fast = "build/psc_quadrant/views/psc_quadrant_fast.lib" }

# Outside shift mode the scan ports still reach the partitions' scan pins, which their timing models time, so they
# keep a budget of their own in the functional mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

include = ["signoff/ravine_psc.limits.toml", "signoff/ravine_psc.bumps.toml"]
design = "designs/ravine_psc_eco1.json"

[files]
synth = "build/ravine_psc_eco1/synth/results/asap7/ravine_psc/base/1_2_yosys.v"
odb = "build/ravine_psc_eco1/results/asap7/ravine_psc/base/6_final.odb"
gds = "build/ravine_psc_eco1/results/asap7/ravine_psc/base/6_final.gds"

# FROZEN DESIGN
# The ECO starts from release 1.0's final top and may only add cells, swap cells for their Vt twins, reconnect pins
# and route again. The fillers under the new cells are removed and their gaps filled again, which the placement
# check does not count as a change.
[frozen]
start = "build/ravine_psc/results/asap7/ravine_psc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The estimate before the first run on the final top, from the trial on its tree stage: 376 logic cells and up to 20
# hold delay cells, with about 300 fillers added in the gaps beside them, and about 520 nets whose pins change, with
# up to 300 neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 820

[[mode]]
name = "func"
sdc = ["constraints/ravine_psc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ravine_psc.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/ravine_psc_eco1/src/tb/sram/psc_tb_sram_pkg.sv", "build/ravine_psc_eco1/src/tb/sram/psc_tb_sram_model.sv",
    "build/ravine_psc_eco1/src/tb/sram/fakeram_256x64.sv"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["build/ravine_psc_eco1/src/tb/sram/psc_tb_sram_pkg.sv", "build/ravine_psc_eco1/src/tb/sram/psc_tb_sram_model.sv",
    "build/ravine_psc_eco1/src/tb/sram/fakeram7_2048x39.sv"]
lib = { typical = "build/views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/ravine_psc_eco1/src/tb/sram/psc_tb_sram_pkg.sv", "build/ravine_psc_eco1/src/tb/sram/psc_tb_sram_model.sv",
    "build/ravine_psc_eco1/src/tb/sram/fakeram7_256x32.sv"]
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
workload = "test=workload +pclk_ns=10"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# CROSSINGS
# The APB bridge and the two resets are the only paths between clk and pclk, as the specification's clocking
# section describes them.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge_toggle", "u_apb_bridge.request_toggle"]
reason = "APB request and acknowledge toggles, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "core reset pin, asserted without regard to clk, into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "APB reset pin, asserted without regard to pclk, into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_reset_distributed", "u_apb_bridge.u_apb_reset_to_clk.data_out", "u_apb_bridge.u_core_reset_to_pclk.data_out", "u_reset_bridge.distributed_n"]
reason = "each domain's reset is synchronized into the other domain and clears that side of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_error_held", "u_apb_bridge.response_read_data_held"]
reason = "response held in the core domain until the acknowledge toggle, synchronized into pclk, completes the access"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_write_data"]
reason = "request held in the APB domain from before the request toggle until its acknowledge returns"

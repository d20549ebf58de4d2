include = "signoff/psc_quadrant.limits.toml"
design = "designs/psc_quadrant.json"

[files]
synth = "build/psc_quadrant/results/asap7/psc_quadrant/base/1_2_yosys.v"
odb = "build/psc_quadrant/results/asap7/psc_quadrant/base/6_final.odb"
gds = "build/psc_quadrant/results/asap7/psc_quadrant/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psc_quadrant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_quadrant.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/psc_tb_sram_pkg.sv", "tb/sram/psc_tb_sram_model.sv", "tb/sram/fakeram_256x64.sv"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/sram/psc_tb_sram_pkg.sv", "tb/sram/psc_tb_sram_model.sv", "tb/sram/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/psc_tb_sram_pkg.sv", "tb/sram/psc_tb_sram_model.sv", "tb/sram/fakeram7_256x32.sv"]

# The partition's own port budgets, derived in the specification: the spine side takes 60% of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The top's bench tests all four copies where they stand, as dut.u_quad_nw and its neighbours.
[[extra_bench]]
top = "ravine_psc_tb"
files = ["rtl/psc_sram_2048x39.sv", "rtl/psc_sram_256x32.sv", "rtl/psc_apb_bridge.sv", "rtl/psc_apb_regs.sv", "rtl/psc_sweep_control.sv", "rtl/psc_spoke_intake.sv", "rtl/psc_table_walker.sv", "rtl/psc_raster_merge.sv", "rtl/psc_reset_register.sv", "rtl/ravine_psc.sv", "tb/ravine_psc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=image", "+test=merge", "+test=decay", "+test=clear", "+test=revolution", "+test=stall +seed=1", "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+11", "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5", "+test=bist", "+test=workload", "+test=sweep_bound", "+test=bist_drain"]

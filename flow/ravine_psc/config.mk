export DESIGN_NAME = ravine_psc
export DESIGN_NICKNAME = ravine_psc
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_COMMON_DIR = $(PROJECT_DIR)/flow/common
export TOP_VIEWS_DIR ?= $(PROJECT_DIR)/build/ravine_psc/views
export MACRO_VIEWS_DIR ?= $(PROJECT_DIR)/build/views

# LIBRARIES AND VIEWS
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(MACRO_VIEWS_DIR)/fakeram7_2048x39.lib $(MACRO_VIEWS_DIR)/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(TOP_VIEWS_DIR)/psc_quadrant.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(TOP_VIEWS_DIR)/psc_quadrant_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TOP_VIEWS_DIR)/psc_quadrant_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TOP_VIEWS_DIR)/psc_quadrant_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# The partition enters as the black box of its Liberty view. Its top, its banks and the bank SRAM wrapper stay out,
# because the bank macro has no view at this level. Its other units are read and left unused.
QUADRANT_ONLY_FILES = psc_quadrant.sv psc_bank.sv psc_sram_256x64.sv
export VERILOG_FILES ?= $(filter-out $(addprefix $(PROJECT_DIR)/rtl/, $(QUADRANT_ONLY_FILES)), \
    $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_BLACKBOXES = psc_quadrant
export SDC_FILE = $(PROJECT_DIR)/constraints/ravine_psc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# The platform's adder map chains half adders, which gave the 32-bit counters 40 levels and a 109 ps miss after
# placement. Without it Yosys keeps its Kogge-Stone carry, and those paths met after placement.
export ADDER_MAP_FILE =

# FLOORPLAN
# The core follows the partition's abstract. It is two partitions and a channel high, and two partitions, two
# channels and the spine wide, rounded up to whole sites and rows. One row above and below the core keeps the
# outer followpins inside the die.
export TOP_CHANNEL_WIDTH = 10
export TOP_SPINE_WIDTH = 100
QUADRANT_SIZE = $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_VIEWS_DIR)/psc_quadrant.lef)
CORE_WIDTH = $(shell echo $(QUADRANT_SIZE) | awk '{ w = 2 * $$1 + 2 * $(TOP_CHANNEL_WIDTH) + $(TOP_SPINE_WIDTH); printf "%.3f", 0.054 * int(w / 0.054 + 0.999) }')
CORE_HEIGHT = $(shell echo $(QUADRANT_SIZE) | awk '{ h = 2 * $$2 + $(TOP_CHANNEL_WIDTH); printf "%.3f", 0.27 * int(h / 0.27 + 0.999) }')
export DIE_AREA = 0 0 $(CORE_WIDTH) $(shell echo $(CORE_HEIGHT) | awk '{ printf "%.3f", $$1 + 0.54 }')
export CORE_AREA = 0 0.27 $(CORE_WIDTH) $(shell echo $(CORE_HEIGHT) | awk '{ printf "%.3f", $$1 + 0.27 }')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export POST_FLOORPLAN_TCL = $(TOP_COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_COMMON_DIR)/scan_stitch.tcl
export SCAN_FLOP_CELL = SDFHx1_ASAP7_75t_L
export SCAN_SWAP_CELLS = DFFHQNx*_ASAP7_75t_*
export SCAN_ENABLE_PORT = scan_en
export CLOCK_GATE_CELLS = ICG*
export CLOCK_GATE_CLOCK_PIN = CLK
export SCAN_END_EXCLUDE = *stage1*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y
export SCAN_CHAINS = {scan_in[16] scan_out[16] clk} {scan_in[17] scan_out[17] clk} \
                     {scan_in[18] scan_out[18] clk} {scan_in[19] scan_out[19] clk} \
                     {scan_in[20] scan_out[20] pclk}

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 0.384
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_report.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree builder balances the clock gates' branches against the registers by its delay buffers. The macro
# clock pins stay off the net until the hook has built the register tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
# Leaf clusters hold at most 12 registers within 20 um. With the tool's 20 and 50 um, outlying registers (the
# spoke input registers at the die edge, the BIST result registers beside the partitions' pins) joined clusters
# whose leaf stood up to 75 um away and came 80 to 110 ps after their neighbours.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export TOP_SDC = $(SDC_FILE)
# The routed top of the last full run missed setup by 5 ps and hold by 8 ps at FF against its tree-stage repair at
# 0 and 5 ps. The tree stage now repairs to 15 ps of setup and 20 ps of hold margin, so that routing keeps both
# positive without a repair after detailed routing.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 20
# The mode holds test_mode at 0, so no repair step would see its net, which reaches every reset multiplexer and
# switches in test. Its case analysis (port and value) is lifted for slew repair alone.
export REPAIR_FREE_PORTS = test_mode 0

# ROUTING
# The partitions' abstracts block M1 to M6 over each copy, and the floorplan adds M6 obstructions over their
# reserved stripes. Antennas are repaired once global routing is known, in place of the flow's own step.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_margins.tcl
# Detailed routing left 11 markers from its sixth pass to its last (64th), so it stops after ten.
export DETAILED_ROUTE_END_ITERATION = 10

# FINISH
# The partition's routed layout is merged into the top's GDS. The fakeram views have no layout of their own.
export ADDITIONAL_GDS = $(TOP_QUADRANT_GDS)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl

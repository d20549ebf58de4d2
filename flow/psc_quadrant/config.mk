project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = psc_quadrant
export DESIGN_NICKNAME = psc_quadrant
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(project)/rtl/, \
    psc_pkg.sv psc_quadrant.sv psc_update_input.sv psc_lane_buffer.sv psc_bank.sv psc_decay.sv \
    psc_sweeper.sv psc_readout.sv psc_mbist.sv psc_sram_256x64.sv psc_clock_gate.sv psc_sync.sv)
export SDC_FILE = $(project)/constraints/psc_quadrant.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(project)/build/views/fakeram_256x64.lib
export SYNTH_HIERARCHICAL = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Placement of the first floorplan showed 60% utilization, because scan flops, taps and
# repair buffers add about 15% to the synthesized area. The core is sized for about
# 7,100 um2 of final standard cells (5,806 um2 at synthesis) at 52% of the area left by
# the eight 702.2 um2 banks: 113.40 um by 170.10 um (1.50:1). Its lower edge sits two
# rows above the die so that the outer rails keep their vias, and its upper edge lies on
# a multiple of 2.16 um, where rows and M4 tracks meet, so the north banks stay flush
# and on track. place_macro puts the south banks 0.036 um above the lower edge, on the
# M4 track grid.
export DIE_AREA = 0 0 113.40 171.18
export CORE_AREA = 0 0.54 113.40 170.64
export FOOTPRINT_TCL = $(project)/flow/psc_quadrant/pins.tcl
export MACRO_PLACEMENT_TCL = $(project)/flow/psc_quadrant/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(project)/flow/psc_quadrant/pdn.tcl

# SCAN
export POST_FLOORPLAN_TCL = $(project)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(project)/flow/common/scan_stitch.tcl
export SCAN_FLOP_CELL = SDFHx1_ASAP7_75t_L
export SCAN_SWAP_CELLS = DFFHQN*
export SCAN_ENABLE_PORT = scan_en
export CLOCK_GATE_CELLS = ICG*
export CLOCK_GATE_CLOCK_PIN = CLK
export SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
    {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}
export SCAN_END_EXCLUDE = *stage1*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(project)/flow/psc_quadrant/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(project)/flow/psc_quadrant/clock_wires.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(project)/flow/psc_quadrant/cts.tcl
export QUADRANT_SDC = $(SDC_FILE)
# Hold inside the partition reads a few ps worse in flat timing with the top.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_DETAIL_ROUTE_TCL = $(project)/flow/common/route_repair.tcl

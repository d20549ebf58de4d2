ECO1_BUILD ?= $(TOP_ROOT)/build/ravine_psc_eco1
ECO1_RESULTS ?= $(ECO1_BUILD)/results/asap7/ravine_psc/base
ECO1_DELTA = $(ECO1_BUILD)/sector_blank
ECO1_THREADS ?= 8

# DELTA LOGIC
# The new logic is synthesized alone, from the LVT cells at the slow corner, with the top's barred cells and clock
# period.
ECO1_DELTA_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*))
ECO1_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ECO1_PERIOD = 889

.PHONY: eco1-delta eco1-layout
eco1-delta: $(ECO1_DELTA)/sector_blank.blif

$(ECO1_DELTA)/sector_blank.blif: $(TOP_ROOT)/eco/eco1/sector_blank.v $(TOP_ROOT)/eco/eco1/sector_blank.tcl
	mkdir -p $(@D)
	SECTOR_BLANK_RTL=$< SECTOR_BLANK_OUT=$(@D) SECTOR_BLANK_LIBS='$(ECO1_DELTA_LIBS)' \
	    SECTOR_BLANK_PERIOD=$(ECO1_PERIOD) DONT_USE_CELLS='$(ECO1_DONT_USE)' \
	    yosys -c $(TOP_ROOT)/eco/eco1/sector_blank.tcl > $(@D)/sector_blank.log

# LAYOUT
# The ECO reads the release's final top through links and writes its routed database. A second stage swaps the
# drivers of routed nets over the slew limit for their SLVT twins and writes the route stage's result of the ECO's
# work folder, and the flow's finish steps then give the final database, netlist and merged GDS from it.
# Only do- targets run there, which have no prerequisites, so no stage of the release runs again.
ECO1_FLOW = $(TOP_FLOW) WORK_HOME=$(ECO1_BUILD) NUM_CORES=$(ECO1_THREADS)

# The scripts run from a copy in the work folder. The flow reads a script command by command as it runs, so an
# edit of the checkout during a run changed the text under two runs of cd208b9 and stopped both.
ECO1_SCRIPTS = $(ECO1_BUILD)/scripts

eco1-layout: $(ECO1_DELTA)/sector_blank.blif $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc
	mkdir -p $(ECO1_RESULTS)
	rm -rf $(ECO1_SCRIPTS)
	mkdir -p $(ECO1_SCRIPTS)
	cp $(TOP_ROOT)/eco/eco1/*.tcl $(ECO1_SCRIPTS)/
	ln -sf $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/release_final.odb
	ln -sf $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/release_final.sdc
	ECO1_NETLIST=$< ECO1_DIR=$(ECO1_SCRIPTS) $(ECO1_FLOW) run RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1
	$(ECO1_FLOW) run RUN_SCRIPT=$(ECO1_SCRIPTS)/slew.tcl RUN_LOG_NAME_STEM=5_6_eco1_slew
	$(ECO1_FLOW) do-finish
	$(ECO1_FLOW) TOP_QUADRANT_GDS=$(TOP_VIEWS)/psc_quadrant.gds do-gds

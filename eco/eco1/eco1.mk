ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO1_BUILD ?= $(ECO1_ROOT)/build/ravine_psc_eco1
ECO1_SOURCE = $(ECO1_BUILD)/src
ECO1_SYNTH = $(ECO1_BUILD)/synth
ECO1_RESULTS = $(ECO1_BUILD)/results/asap7/ravine_psc/base

.PHONY: eco1 eco1-source eco1-synth eco1-bench eco1-mutants eco1-coverage eco1-early eco1-signoff eco1-scan-shift \
    eco1-reset-x-check eco1-checks eco1-picture

# The release's databases come first, then the patched sources, their synthesis and the layout ECO. The synthesis
# serves only the equivalence checks. Each step is a make of its own, so that it sees the files the step before
# it wrote.
eco1: top-finish
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1-layout

# PATCHED SOURCES
# The release's rtl/, tb/, model/ and tests/ are copied and patched in a staging folder, the bench's cases are made
# again by the patched model, and the result is copied on to src/ by content. An unchanged file keeps its date, so
# the synthesis runs again only when a source changed.
eco1-source:
	rm -rf $(ECO1_BUILD)/staging
	mkdir -p $(ECO1_BUILD)/staging $(ECO1_SOURCE)
	cp -r $(ECO1_ROOT)/rtl $(ECO1_ROOT)/tb $(ECO1_ROOT)/model $(ECO1_ROOT)/tests $(ECO1_BUILD)/staging/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO1_BUILD)/staging < $(ECO1_ROOT)/eco/eco1/eco1.patch
	$(MAKE) --no-print-directory -C $(ECO1_BUILD)/staging/model cases
	rsync -rc --delete $(ECO1_BUILD)/staging/ $(ECO1_SOURCE)/
	rm -rf $(ECO1_BUILD)/staging

# SYNTHESIS OF THE PATCHED RTL
ECO1_QUADRANT_ONLY = psc_quadrant.sv psc_bank.sv psc_sram_256x64.sv
ECO1_VERILOG = $(filter-out $(addprefix $(ECO1_SOURCE)/rtl/, $(ECO1_QUADRANT_ONLY)), \
    $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv)))

eco1-synth: top-views
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ECO1_ROOT)/flow/ravine_psc/config.mk \
	    WORK_HOME=$(ECO1_SYNTH) \
	    TOP_VIEWS_DIR=$(TOP_VIEWS) \
	    MACRO_VIEWS_DIR=$(ECO1_ROOT)/build/views \
	    NUM_CORES=8 \
	    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	    VERILOG_FILES='$(ECO1_VERILOG)' \
	    synth

include $(ECO1_ROOT)/eco/eco1/layout.mk

# FUNCTION AND CONSTRAINTS
# These read the patched sources, which make eco1-source writes.
eco1-bench: views
	signoff run signoff/ravine_psc_eco1.toml --only lock,design,bench --out build/signoff-bench/ravine_psc_eco1

eco1-mutants: views
	signoff run signoff/ravine_psc_eco1.toml -j 4 --only mutants --out build/signoff-mutants/ravine_psc_eco1

eco1-coverage: views
	signoff run signoff/ravine_psc_eco1.toml --only coverage --out build/signoff-coverage/ravine_psc_eco1

eco1-early:
	signoff run signoff/ravine_psc_eco1.toml --early $(ECO1_SYNTH)/results/asap7/ravine_psc/base/1_2_yosys.v \
	    --out build/signoff-early/ravine_psc_eco1

# SIGN-OFF AND OWN CHECKS
# The project's checks read the ECO's databases and its sign-off folder, each in a work folder of its own.
ECO1_SIGNOFF_DIR = $(ECO1_ROOT)/build/signoff/ravine_psc_eco1

eco1-signoff:
	signoff run signoff/ravine_psc_eco1.toml

eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v \
	    SCAN_WORK=$(ECO1_ROOT)/build/scan-sim-eco1

eco1-reset-x-check:
	$(MAKE) --no-print-directory reset-x-check-top SCAN_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v \
	    SCAN_WORK=$(ECO1_ROOT)/build/scan-sim-eco1

eco1-checks:
	$(MAKE) --no-print-directory signoff-checks FINAL_TOP_ODB=$(ECO1_RESULTS)/6_final.odb \
	    TOP_SIGNOFF_DIR=$(ECO1_SIGNOFF_DIR) CHECKS_DIR=$(ECO1_ROOT)/build/checks-eco1

# PICTURE
# The routed layout around the new cells, drawn in red over the start's cells.
eco1-picture:
	mkdir -p $(ECO1_ROOT)/build/pictures
	ECO_DEF=$(ECO1_RESULTS)/6_final.def ECO_CHANGES=$(ECO1_BUILD)/reports/asap7/ravine_psc/base/5_5_eco1_changes.txt \
	    TOP_PARTITION_LEF=$(ECO1_ROOT)/build/psc_quadrant/views/psc_quadrant.lef \
	    ECO_IMAGE=$(ECO1_ROOT)/build/pictures/ravine_psc_eco1_cells.png \
	    klayout -zz -r $(ECO1_ROOT)/eco/eco1/picture.py

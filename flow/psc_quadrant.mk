QUADRANT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
QUADRANT_WORK := $(QUADRANT_ROOT)/build/psc_quadrant
QUADRANT_RESULTS := $(QUADRANT_WORK)/results/asap7/psc_quadrant/base
QUADRANT_VARS := $(QUADRANT_WORK)/objects/asap7/psc_quadrant/base/vars.tcl
QUADRANT_VIEW := $(QUADRANT_ROOT)/build/views/fakeram_256x64.lib

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4
# has no scan twin. Synthesis also leaves SLVT out, which repair alone may use. The
# floorplan's wire-load repair is skipped (REMOVE_ABC_BUFFERS), because placement repairs
# with placed parasitics and its Vt swap would turn flops into SLVT ahead of the scan swap.
QUADRANT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
QUADRANT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(QUADRANT_ROOT)/flow/psc_quadrant/config.mk \
    WORK_HOME=$(QUADRANT_WORK) NUM_CORES=6 REMOVE_ABC_BUFFERS=1

.PHONY: quadrant-synth quadrant-floorplan quadrant-place quadrant-check quadrant-views \
    quadrant-image quadrant-ir quadrant-cts quadrant-route quadrant-finish

$(QUADRANT_VIEW): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
        $(QUADRANT_ROOT)/flow/common/write_macro_view.tcl
	tclsh $(QUADRANT_ROOT)/flow/common/write_macro_view.tcl $< $@

# STAGES
quadrant-synth: $(QUADRANT_VIEW)
	$(QUADRANT_FLOW) DONT_USE_CELLS="$(QUADRANT_DONT_USE) *_ASAP7_75t_SL" synth
	grep -E "cells$$|Chip area" $(QUADRANT_WORK)/reports/asap7/psc_quadrant/base/synth_stat.txt

quadrant-floorplan: quadrant-synth
	$(QUADRANT_FLOW) DONT_USE_CELLS="$(QUADRANT_DONT_USE)" floorplan

quadrant-place: quadrant-floorplan
	$(QUADRANT_FLOW) DONT_USE_CELLS="$(QUADRANT_DONT_USE)" place vars
	$(quadrant_checks)

quadrant-cts: quadrant-place
	$(QUADRANT_FLOW) DONT_USE_CELLS="$(QUADRANT_DONT_USE)" cts

quadrant-route: quadrant-cts
	$(QUADRANT_FLOW) DONT_USE_CELLS="$(QUADRANT_DONT_USE)" route

quadrant-finish: quadrant-route
	$(QUADRANT_FLOW) DONT_USE_CELLS="$(QUADRANT_DONT_USE)" finish

# CHECKS
# Each mode is read in a session of its own, because case analysis from one mode would
# stay in force for the next.
define quadrant_checks
for mode in implementation func shift; do \
    QUADRANT_VARS=$(QUADRANT_VARS) QUADRANT_ODB=$(QUADRANT_RESULTS)/3_place.odb CHECK_MODE=$$mode \
    QUADRANT_REPORTS=$(QUADRANT_WORK)/checks openroad -no_init -exit \
    $(QUADRANT_ROOT)/flow/psc_quadrant/check_place.tcl || exit 1; \
done
QUADRANT_ODB=$(QUADRANT_RESULTS)/3_place.odb QUADRANT_CONFIG=$(QUADRANT_ROOT)/flow/psc_quadrant/config.mk \
    openroad -no_init -exit $(QUADRANT_ROOT)/scripts/check_floorplan.tcl
endef

quadrant-check:
	$(quadrant_checks)

# VIEWS FOR THE TOP
# The abstract and one timing model for each corner are written from the routed
# database with its extracted parasitics, each corner in a session of its own. CI, which
# stops at placement, writes them from the placed database (QUADRANT_VIEW_SOURCE=3_place).
QUADRANT_VIEW_SOURCE ?= 6_final
quadrant-views:
	for corner in slow typ fast; do \
	    QUADRANT_VARS=$(QUADRANT_VARS) QUADRANT_ODB=$(QUADRANT_RESULTS)/$(QUADRANT_VIEW_SOURCE).odb \
	    QUADRANT_SPEF=$(if $(filter 6_final,$(QUADRANT_VIEW_SOURCE)),$(QUADRANT_RESULTS)/6_final.spef) \
	    VIEW_CORNER=$$corner QUADRANT_TIMING_MODEL=1 QUADRANT_VIEWS=$(QUADRANT_WORK)/views \
	    openroad -no_init -exit $(QUADRANT_ROOT)/flow/psc_quadrant/write_views.tcl || exit 1; \
	done

quadrant-image:
	echo "read_db $(QUADRANT_RESULTS)/3_place.odb; write_def $(QUADRANT_WORK)/3_place.def" | openroad -no_init -exit
	QUADRANT_DEF=$(QUADRANT_WORK)/3_place.def QUADRANT_IMAGE=$(QUADRANT_WORK)/psc_quadrant_placed.png \
	    klayout -zz -r $(QUADRANT_ROOT)/flow/psc_quadrant/image.py

quadrant-ir:
	QUADRANT_VARS=$(QUADRANT_VARS) QUADRANT_ODB=$(QUADRANT_RESULTS)/3_place.odb \
	    QUADRANT_REPORTS=$(QUADRANT_WORK)/ir \
	    openroad -no_init -exit $(QUADRANT_ROOT)/flow/psc_quadrant/ir.tcl

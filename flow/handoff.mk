HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# INPUTS
# The build folder of a finished make signoff. Another run's folder can be named on the command line, and so can
# each level's sign-off folder.
BUILD ?= $(HANDOFF_ROOT)/build
HANDOFF_DIR ?= $(BUILD)/handoff
PICTURES_DIR ?= $(BUILD)/pictures
HANDOFF_QUADRANT_SIGNOFF ?= $(BUILD)/signoff/psc_quadrant
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/ravine_psc
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_QUADRANT_RESULTS = $(BUILD)/psc_quadrant/results/asap7/psc_quadrant/base
HANDOFF_QUADRANT_VIEWS = $(BUILD)/psc_quadrant/views
HANDOFF_TOP_RESULTS = $(BUILD)/ravine_psc/results/asap7/ravine_psc/base

# VIEWS
# Each view's name in the hand-off, then the file it is copied from. The SPEF of each corner is the sign-off's own
# extraction of the final layout.
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typ,fast))

HANDOFF_QUADRANT_COPIES = \
    psc_quadrant.lef=$(HANDOFF_QUADRANT_VIEWS)/psc_quadrant.lef \
    $(foreach corner,$(HANDOFF_CORNERS),psc_quadrant_$(call handoff_role,$(corner)).lib=$(HANDOFF_QUADRANT_VIEWS)/psc_quadrant_$(call handoff_role,$(corner)).lib) \
    psc_quadrant.v=$(HANDOFF_QUADRANT_RESULTS)/6_final.v \
    psc_quadrant.pg.v=$(HANDOFF_QUADRANT_SIGNOFF)/layout/final.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),psc_quadrant_$(corner).spef=$(HANDOFF_QUADRANT_SIGNOFF)/parasitics/$(corner).spef)

HANDOFF_TOP_COPIES = \
    ravine_psc.gds=$(HANDOFF_TOP_RESULTS)/6_final.gds \
    ravine_psc.v=$(HANDOFF_TOP_RESULTS)/6_final.v \
    ravine_psc.pg.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),ravine_psc_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef)

HANDOFF_REPORTS := power.rpt power_instances.tsv ir.rpt VDD.voltage.csv VDD.current.csv VSS.voltage.csv VSS.current.csv
handoff_expected = $(addprefix $(1)/,$(foreach pair,$(2),$(firstword $(subst =, ,$(pair)))) \
    $(foreach mode,$(HANDOFF_MODES),$(3)_$(mode).sdc) $(HANDOFF_REPORTS))

# CONSTRAINTS PER MODE
# The constraints of each mode are read into the final database with the parasitics of all three corners, so that
# the port budgets refer to the register nearest the mean clock arrival at every corner, and written out flat.
HANDOFF_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_cells = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
    $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
handoff_quadrant_libs = $(call handoff_cells,$(1)) $(BUILD)/views/fakeram_256x64.lib
handoff_top_libs = $(call handoff_cells,$(1)) $(BUILD)/views/fakeram7_2048x39.lib $(BUILD)/views/fakeram7_256x32.lib \
    $(HANDOFF_QUADRANT_VIEWS)/psc_quadrant_$(call handoff_role,$(1)).lib

# handoff_sdc(folder, database, sign-off folder, libraries, design)
define handoff_sdc
for mode in $(HANDOFF_MODES); do \
    SIGNOFF_MODE=$$mode HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1) \
    HANDOFF_ODB=$(2) HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(5).sdc HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(1)/$(5)_$$mode.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call $(4),$(corner))" \
        HANDOFF_SPEF_$(corner)=$(3)/parasitics/$(corner).spef) \
    openroad -no_init -exit $(HANDOFF_ROOT)/flow/common/handoff_sdc.tcl > $(HANDOFF_DIR)/work/$(1)_$$mode.log 2>&1 \
        || { tail -n 5 $(HANDOFF_DIR)/work/$(1)_$$mode.log; echo "FAIL hand-off: $(1) constraints for mode $$mode"; exit 1; }; \
    tail -n 1 $(HANDOFF_DIR)/work/$(1)_$$mode.log; \
done
endef

# HAND-OFF
# Every input is checked before the first copy, and every view after the last. A view that is missing or empty fails
# the target.
.PHONY: handoff handoff-check
handoff-check:
	@failed=0; \
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/common/handoff.py check --level psc_quadrant \
	    --signoff $(HANDOFF_QUADRANT_SIGNOFF) $(addprefix --copy ,$(HANDOFF_QUADRANT_COPIES)) \
	    --needs $(HANDOFF_QUADRANT_RESULTS)/6_final.odb --needs $(BUILD)/views/fakeram_256x64.lib || failed=1; \
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/common/handoff.py check --level ravine_psc \
	    --signoff $(HANDOFF_TOP_SIGNOFF) $(addprefix --copy ,$(HANDOFF_TOP_COPIES)) \
	    --needs $(HANDOFF_TOP_RESULTS)/6_final.odb \
	    --needs $(BUILD)/views/fakeram7_2048x39.lib --needs $(BUILD)/views/fakeram7_256x32.lib || failed=1; \
	exit $$failed

handoff: handoff-check
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/psc_quadrant $(HANDOFF_DIR)/ravine_psc
	@$(call handoff_sdc,psc_quadrant,$(HANDOFF_QUADRANT_RESULTS)/6_final.odb,$(HANDOFF_QUADRANT_SIGNOFF),handoff_quadrant_libs,psc_quadrant)
	@$(call handoff_sdc,ravine_psc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_SIGNOFF),handoff_top_libs,ravine_psc)
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/common/handoff.py pack --level psc_quadrant --into $(HANDOFF_DIR)/psc_quadrant \
	    --signoff $(HANDOFF_QUADRANT_SIGNOFF) $(addprefix --copy ,$(HANDOFF_QUADRANT_COPIES))
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/common/handoff.py pack --level ravine_psc --into $(HANDOFF_DIR)/ravine_psc \
	    --signoff $(HANDOFF_TOP_SIGNOFF) $(addprefix --copy ,$(HANDOFF_TOP_COPIES)) --merged ravine_psc.gds=psc_quadrant
	rm -rf $(HANDOFF_DIR)/work
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/common/handoff.py list --into $(HANDOFF_DIR) --expect \
	    $(call handoff_expected,psc_quadrant,$(HANDOFF_QUADRANT_COPIES),psc_quadrant) \
	    $(call handoff_expected,ravine_psc,$(HANDOFF_TOP_COPIES),ravine_psc)

# PICTURES
# The routed top for the README and the static drop of each level, from the final layouts and the sign-off's node
# voltages.
HANDOFF_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURES := $(addprefix $(PICTURES_DIR)/,ravine_psc_routed.png ravine_psc_drop.png psc_quadrant_drop.png)

.PHONY: pictures
pictures:
	mkdir -p $(PICTURES_DIR)
	TOP_DEF=$(HANDOFF_TOP_RESULTS)/6_final.def TOP_PARTITION_LEF=$(HANDOFF_QUADRANT_VIEWS)/psc_quadrant.lef \
	    TOP_IMAGE=$(PICTURES_DIR)/ravine_psc_routed.png klayout -zz -r $(HANDOFF_ROOT)/flow/common/routed_image.py
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/common/drop_map.py --level ravine_psc --ir $(HANDOFF_TOP_SIGNOFF)/ir \
	    --def $(HANDOFF_TOP_RESULTS)/6_final.def --lef $(HANDOFF_LEF)/fakeram7_2048x39.lef \
	    --lef $(HANDOFF_LEF)/fakeram7_256x32.lef --lef $(HANDOFF_QUADRANT_VIEWS)/psc_quadrant.lef \
	    --out $(PICTURES_DIR)/ravine_psc_drop.png
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/common/drop_map.py --level psc_quadrant --ir $(HANDOFF_QUADRANT_SIGNOFF)/ir \
	    --def $(HANDOFF_QUADRANT_RESULTS)/6_final.def --lef $(HANDOFF_LEF)/fakeram_256x64.lef \
	    --out $(PICTURES_DIR)/psc_quadrant_drop.png
	ls -l $(PICTURES)

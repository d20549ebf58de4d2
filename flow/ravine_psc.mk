TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/ravine_psc
TOP_VIEWS = $(TOP_BUILD)/views
TOP_RESULTS = $(TOP_BUILD)/results/asap7/ravine_psc/base

# Flops map to DFFHQN, whose scan twin SDFH the scan swap uses. DFFHQx4 has none. The platform sets
# DONT_USE_CELLS itself, so only the command line overrides it.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/ravine_psc/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	TOP_VIEWS_DIR=$(TOP_VIEWS) \
	MACRO_VIEWS_DIR=$(TOP_ROOT)/build/views \
	NUM_CORES=8 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# VIEWS
# The partition's abstract and one timing model per corner come from its own run. The flow times the slow and fast
# views, and sign-off also reads the typical one.
QUADRANT_VIEWS ?= $(TOP_ROOT)/build/psc_quadrant/views
TOP_QUADRANT_VIEWS = $(addprefix $(TOP_VIEWS)/, psc_quadrant.lef psc_quadrant_slow.lib psc_quadrant_typ.lib psc_quadrant_fast.lib)
TOP_MACRO_VIEWS = $(TOP_ROOT)/build/views/fakeram7_2048x39.lib $(TOP_ROOT)/build/views/fakeram7_256x32.lib

$(TOP_QUADRANT_VIEWS): $(TOP_VIEWS)/%: $(QUADRANT_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(QUADRANT_VIEWS)/%:
	@echo "$@ is missing: make quadrant-views writes the partition's views." >&2
	@exit 1

# The partition's layout joins the top's GDS from its own routed run.
QUADRANT_GDS ?= $(TOP_ROOT)/build/psc_quadrant/results/asap7/psc_quadrant/base/6_final.gds

$(TOP_VIEWS)/psc_quadrant.gds: $(QUADRANT_GDS)
	mkdir -p $(@D)
	cp $< $@

$(QUADRANT_GDS):
	@echo "$@ is missing: make quadrant-finish writes the partition's layout." >&2
	@exit 1

# Both levels and sign-off read one copy of each SRAM view from build/views.
$(TOP_MACRO_VIEWS): $(TOP_ROOT)/build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(TOP_ROOT)/flow/common/write_macro_view.tcl
	mkdir -p $(@D)
	tclsh $(TOP_ROOT)/flow/common/write_macro_view.tcl $< $@

.PHONY: top-views
top-views: $(TOP_QUADRANT_VIEWS) $(TOP_MACRO_VIEWS)

# STAGES
.PHONY: top-synth top-floorplan top-place top-image top-cts top-route top-eco top-finish
top-synth: top-views
	$(TOP_FLOW) synth
	$(TOP_FLOW) synth-report

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/ravine_psc.mk top-image
	$(TOP_FLOW) elapsed

top-cts: top-place
	$(TOP_FLOW) cts
	$(TOP_FLOW) elapsed

top-route: top-cts
	$(TOP_FLOW) route
	$(TOP_FLOW) elapsed

# The routed ECO rewrites the route stage's database once, and the finish stage then starts from it.
top-eco: top-route $(TOP_RESULTS)/5_4_eco.done

$(TOP_RESULTS)/5_4_eco.done: $(TOP_RESULTS)/5_route.odb $(TOP_ROOT)/flow/ravine_psc/eco.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/ravine_psc/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

top-finish: top-eco $(TOP_VIEWS)/psc_quadrant.gds
	$(TOP_FLOW) TOP_QUADRANT_GDS=$(TOP_VIEWS)/psc_quadrant.gds finish
	$(TOP_FLOW) elapsed

top-image: $(TOP_BUILD)/ravine_psc_placed.png

$(TOP_BUILD)/ravine_psc_placed.png: $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/flow/ravine_psc/image.py
	ODB_FILE=$< DEF_FILE=$(TOP_RESULTS)/3_place.def openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_PARTITION_LEF=$(TOP_VIEWS)/psc_quadrant.lef TOP_IMAGE=$@ \
		klayout -zz -r $(TOP_ROOT)/flow/ravine_psc/image.py

# BUMPS
# The power sources for sign-off, one point on each M9 strap of a bump's net under its pad. The file is committed
# beside the configuration that includes it, and this target writes it again.
.PHONY: top-bumps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb $(TOP_ROOT)/flow/ravine_psc/bump_sources.tcl
	TOP_DATABASE=$< TOP_BUMPS=$(TOP_BUILD)/bump_sources.toml openroad -no_init -exit $(TOP_ROOT)/flow/ravine_psc/bump_sources.tcl
	(echo "# Written by flow/ravine_psc/bump_sources.tcl from the top's floorplan (make top-bumps)."; \
	    cat $(TOP_BUILD)/bump_sources.toml) > $(TOP_ROOT)/signoff/ravine_psc.bumps.toml

SHELL := /bin/bash
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR := $(CHECKS_ROOT)/build/checks

# INPUTS
# The final databases of both levels, the bump sources, and what a full signoff run of each level leaves.
FINAL_QUADRANT_ODB ?= $(CHECKS_ROOT)/build/psc_quadrant/results/asap7/psc_quadrant/base/6_final.odb
FINAL_TOP_ODB ?= $(CHECKS_ROOT)/build/ravine_psc/results/asap7/ravine_psc/base/6_final.odb
TOP_BUMP_SOURCES ?= $(CHECKS_ROOT)/signoff/ravine_psc.bumps.toml
QUADRANT_SIGNOFF_DIR ?= $(CHECKS_ROOT)/build/signoff/psc_quadrant
TOP_SIGNOFF_DIR ?= $(CHECKS_ROOT)/build/signoff/ravine_psc

# Flat timing reads the netlists and parasitics that signoff wrote from the final layouts. signoff writes one SPEF per
# corner, but ASAP7 has a single RC rule set, so SS.spef and FF.spef hold the same extraction.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_VIEWS := $(addprefix $(CHECKS_ROOT)/build/views/, fakeram_256x64.lib fakeram7_2048x39.lib fakeram7_256x32.lib)
flat_libs = $(foreach group, AO INVBUF OA SEQ SIMPLE, $(foreach vt, LVT SLVT, \
    $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(SRAM_VIEWS)

SIGNOFF_CHECKS := check-slvt check-utilization check-channels check-m6 check-bumps check-ir check-flat-timing

.PHONY: signoff-checks $(SIGNOFF_CHECKS)

# Each check ends on a PASS or FAIL line. A script that stops on an error gets its FAIL line here.
define run_check
mkdir -p $(CHECKS_DIR)
set -o pipefail; $(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log || { \
    tail -n 1 $(CHECKS_DIR)/$(1).log | grep -q '^FAIL' || echo "FAIL $(1): the check stopped before its verdict"; \
    exit 1; }
endef

# CHECKS
check-slvt:
	$(call run_check,$@,QUADRANT_ODB=$(FINAL_QUADRANT_ODB) TOP_ODB=$(FINAL_TOP_ODB) \
	    openroad -no_init -exit $(CHECKS_ROOT)/scripts/check_slvt.tcl)

check-utilization:
	$(call run_check,$@,QUADRANT_ODB=$(FINAL_QUADRANT_ODB) \
	    openroad -no_init -exit $(CHECKS_ROOT)/scripts/check_utilization.tcl)

check-channels:
	$(call run_check,$@,TOP_ODB=$(FINAL_TOP_ODB) \
	    openroad -no_init -exit $(CHECKS_ROOT)/scripts/check_channels.tcl)

check-m6:
	$(call run_check,$@,QUADRANT_ODB=$(FINAL_QUADRANT_ODB) TOP_ODB=$(FINAL_TOP_ODB) \
	    openroad -no_init -exit $(CHECKS_ROOT)/scripts/check_m6.tcl)

check-bumps:
	$(call run_check,$@,TOP_ODB=$(FINAL_TOP_ODB) TOP_BUMPS=$(TOP_BUMP_SOURCES) \
	    openroad -no_init -exit $(CHECKS_ROOT)/scripts/check_bumps.tcl)

check-ir:
	$(call run_check,$@,QUADRANT_REPORT=$(QUADRANT_SIGNOFF_DIR)/report.json TOP_REPORT=$(TOP_SIGNOFF_DIR)/report.json \
	    python3 $(CHECKS_ROOT)/scripts/check_ir.py)

# Setup and hold in both modes at the slow corner (SS cells, SS parasitics) and the fast one (FF and FF), each in a
# session of its own.
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
flat_mode = $(word 1, $(subst -, ,$*))
flat_corner = $(word 2, $(subst -, ,$*))
flat_extraction = $(if $(filter slow, $(flat_corner)),SS,FF)

check-flat-timing:
	@failed=""; \
	for run in $(FLAT_RUNS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk flat-timing-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat timing:$$failed"; exit 1; fi; \
	echo "PASS flat timing: $(FLAT_RUNS)"

flat-timing-%:
	$(call run_check,$@,FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_WORK=$(CHECKS_DIR)/flat/$* \
	    FLAT_LIBS="$(call flat_libs,$(flat_extraction))" \
	    TOP_NETLIST=$(TOP_SIGNOFF_DIR)/layout/final.v QUADRANT_NETLIST=$(QUADRANT_SIGNOFF_DIR)/layout/final.v \
	    TOP_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/$(flat_extraction).spef \
	    QUADRANT_SPEF=$(QUADRANT_SIGNOFF_DIR)/parasitics/$(flat_extraction).spef \
	    TOP_SDC=$(CHECKS_ROOT)/constraints/ravine_psc.sdc \
	    sta -no_init -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl)

# ALL CHECKS
# Every check runs even after one fails, so that one run gives every figure.
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-checks:$$failed"; exit 1; fi; \
	echo "PASS signoff-checks: $(words $(SIGNOFF_CHECKS)) checks"

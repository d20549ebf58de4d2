SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TMPDIR := /tmp

.PHONY: all test bench bench-quadrant bench-top mutants-quadrant mutants-top early model model-test cases-check floorplan-check signoff clean
all: quadrant-place top-place

# BUILD FOLDER
# build/ may be a link to a cache folder; a clean checkout gets a plain folder.
build:
	mkdir -p build

# MACRO VIEWS
# Run-time copies of the SRAM Liberty views without internal power, named as the macros' own libraries, so that
# power analysis carries exactly the analysis figures of the specification.
MACRO_VIEWS := build/views/fakeram_256x64.lib build/views/fakeram7_2048x39.lib build/views/fakeram7_256x32.lib
build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/common/write_macro_view.tcl | build
	mkdir -p $(@D)
	tclsh flow/common/write_macro_view.tcl $< $@

.PHONY: views
views: $(MACRO_VIEWS)

# FUNCTION
bench-quadrant: views
	signoff run signoff/psc_quadrant.toml --only lock,design,bench --out build/signoff-bench/psc_quadrant

bench-top: views
	signoff run signoff/ravine_psc.toml --only lock,design,bench --out build/signoff-bench/ravine_psc

bench: bench-quadrant bench-top

mutants-quadrant: views
	signoff run signoff/psc_quadrant.toml -j 4 --only mutants --out build/signoff-mutants/psc_quadrant

mutants-top: views
	signoff run signoff/ravine_psc.toml -j 4 --only mutants --out build/signoff-mutants/ravine_psc

coverage-quadrant: views
	signoff run signoff/psc_quadrant.toml --only coverage --out build/signoff-coverage/psc_quadrant

coverage-top: views
	signoff run signoff/ravine_psc.toml --only coverage --out build/signoff-coverage/ravine_psc

model-test:
	$(MAKE) -C model test

cases-check:
	$(MAKE) -C model check-cases

# CONSTRAINTS BEFORE ROUTING
QUADRANT_PLACED := build/psc_quadrant/results/asap7/psc_quadrant/base/3_place.odb
TOP_SYNTH := build/ravine_psc/results/asap7/ravine_psc/base/1_2_yosys.v

early-quadrant:
	signoff run signoff/psc_quadrant.toml --early $(QUADRANT_PLACED) --out build/signoff-early/psc_quadrant

early-top:
	signoff run signoff/ravine_psc.toml --early $(TOP_SYNTH) --out build/signoff-early/ravine_psc

early: early-quadrant early-top

include flow/psc_quadrant.mk
include flow/ravine_psc.mk
include model/model.mk
include scripts/checks.mk
include scripts/scan.mk
include flow/handoff.mk

# SIGN-OFF
# Both levels from synthesis to GDS, the signoff command at each level, and the project's own checks.
signoff:
	scripts/signoff.sh

# CONTINUOUS INTEGRATION
test:
	scripts/ci.sh

clean:
	rm -rf build/*

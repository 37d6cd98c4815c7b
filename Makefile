# Tanglang-D2D build
.DEFAULT_GOAL := help

TOP        := d2d_adapter
BUILD      := build
SIGNOFF    := signoff run signoff/$(TOP).toml
ECO_SIGNOFF := signoff run signoff/$(TOP)_eco3.toml
THREADS    ?= 8
PYTHON     ?= python3

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/cases/faults.mk
include eco/eco.mk

.PHONY: help lint check check-function check-eco-function check-early signoff

help:
	@echo "make check       what CI runs: lock, design, bench and mutants of release 1.0 and of ECO 1.3's patched copy, the flow through global placement, equivalence, early sign-off, floorplan check"
	@echo "make signoff     the whole build from a clean checkout to GDS, then the sign-off command and the project's own checks"
	@echo "make model       the retry models (outside CI)"

# RTL
RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module $(TOP) $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv

# CI
SIGNOFF_J ?= 8

check-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci_function

# The ECO's patched copy: its RTL and bench with the ECO patches applied.
check-eco-function: eco-copy
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci_eco3_function

check-early: $(FLOW_OUT)/3_place.def
	$(SIGNOFF) --early $(FLOW_OUT)/3_place.def -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci_early

check: lint check-function check-eco-function model-test ci-flow equiv check-early

SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT PYTHON_EXE

RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: function all model cases cases-check bench mutants coverage latency early early-ci floorplan-check ci signoff clean

all: bench latency

# REFERENCE MODEL AND VECTORS
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r --exclude=README.rst tests/cases build/cases

# FUNCTION
bench:
	signoff run signoff/mda_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/mda_top.toml --only lock,design,bench,mutants --out build/signoff/mutants

function:
	signoff run signoff/mda_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top
	signoff run signoff/mda_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_lane

coverage:
	signoff run signoff/mda_top.toml --only coverage --out build/signoff/coverage

latency:
	$(PYTHON) scripts/check_latency.py --rtl $(RTL_FILES) --work build/latency

# IMPLEMENTATION
include flow/lane.mk
include flow/top.mk
-include flow/checks.mk

early: lane-place top-place
	signoff run signoff/mda_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/early_lane
	signoff run signoff/mda_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/early_top

floorplan-check: lane-check-floorplan top-check-floorplan

early-ci: early

ci:
	bash scripts/ci.sh

signoff:
	signoff run signoff/mda_lane.toml --out build/signoff/mda_lane
	signoff run signoff/mda_top.toml --out build/signoff/mda_top

clean:
	rm -rf build/*

SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT PYTHON_EXE

RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: latency-netlist function all model cases cases-check bench mutants coverage latency early early-ci floorplan-check ci signoff clean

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
include flow/handoff.mk
-include flow/checks.mk

early: lane-place top-place
	signoff run signoff/mda_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/early_lane
	signoff run signoff/mda_top.toml -D variant=base --early $(TOP_RESULTS)/3_place.odb --out build/signoff/early_top

floorplan-check: lane-check-floorplan top-check-floorplan

early-ci: early

ci:
	bash scripts/ci.sh

latency-netlist:
	$(PYTHON) scripts/check_latency.py --rtl $(RTL_FILES) --netlist $(CHECK_TOP_NETLIST) --work build/latency_netlist

# Every level from a clean checkout to GDS, the sign-off command on each, then the own checks. The
# lane's sign-off runs beside the top's build, which needs only the lane's views. The own checks
# that read only the RTL, the netlists and the GDS run beside the top's sign-off, and those that
# read its parasitics or report after it; each writes build/signoff/own_<check>.log. Every step runs, and
# the target fails if any of them failed.
SIGNOFF_NETLIST_CHECKS = reset-crossing fourstate-netlist latency-netlist scan-shift tm2-spacing idle-ratio
SIGNOFF_REPORT_CHECKS = flat-timing clock-tree ir-total
SIGNOFF_CHECKS = $(SIGNOFF_NETLIST_CHECKS) $(SIGNOFF_REPORT_CHECKS)
signoff: lane-final lane-views
	mkdir -p build/signoff
	status=0; \
	own() { $(MAKE) --no-print-directory $$1 > build/signoff/own_$$1.log 2>&1; echo $$? > build/signoff/own_$$1.rc; }; \
	rm -f build/signoff/own_*.rc; \
	signoff run signoff/mda_lane.toml --out build/signoff/mda_lane_full > build/signoff/mda_lane_full.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory top-closed || status=1; \
	wait $$lane || status=1; \
	tail -45 build/signoff/mda_lane_full.log; \
	for check in $(SIGNOFF_NETLIST_CHECKS); do own $$check & done; \
	signoff run signoff/mda_top.toml --out build/signoff/mda_top_full || status=1; \
	for check in $(SIGNOFF_REPORT_CHECKS); do own $$check & done; \
	wait; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== own check $$check (build/signoff/own_$$check.log)"; tail -25 build/signoff/own_$$check.log; \
	  if [ "$$(cat build/signoff/own_$$check.rc 2>/dev/null)" = 0 ]; then echo "== $$check: exit 0"; \
	  else echo "== $$check: FAILED"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*

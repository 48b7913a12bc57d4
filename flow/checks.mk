# PROJECT CHECKS
# CHECK_STAGE selects the netlists: final (routed, with parasitics) or synth.
CHECK_STAGE ?= final
CHECK_TOP_RESULTS ?= $(CURDIR)/build/top/results/ihp-sg13g2/mda_top/eco
CHECK_LANE_RESULTS ?= $(CURDIR)/build/lane/results/ihp-sg13g2/mda_lane/base

ifeq ($(CHECK_STAGE),synth)
  CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/1_2_yosys.v
  CHECK_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/1_2_yosys.v
  CHECK_TOP_SDC ?= $(CHECK_TOP_RESULTS)/1_synth.sdc
  CHECK_PARASITICS ?=
else
  CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
  CHECK_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v
  CHECK_TOP_SDC ?= $(CHECK_TOP_RESULTS)/6_final.sdc
  CHECK_PARASITICS ?= --top-spef $(CHECK_TOP_RESULTS)/6_final.spef --lane-spef $(CHECK_LANE_RESULTS)/6_final.spef
endif

.PHONY: fourstate fourstate-netlist idle-ratio bench-random prove-last-bin

# Four-state reset simulation. FOURSTATE_PATCH applies a fault from tests/faults to a copy of the RTL.
fourstate:
	$(PYTHON) scripts/sim_fourstate.py --rtl $(RTL_FILES) --work build/checks/fourstate \
	  $(if $(FOURSTATE_PATCH),--patch $(FOURSTATE_PATCH))

fourstate-netlist:
	$(PYTHON) scripts/sim_fourstate.py --netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --work build/checks/fourstate_$(CHECK_STAGE)

# The four-state simulation on its three deliberate bad inputs: passes only if it fails on each, the
# first with an unknown lane status, the others with unknown result words and every control output known.
.PHONY: fourstate-faults
FOURSTATE_FAULT_WORK = build/checks/fourstate_faults
fourstate_fault = ! $(PYTHON) scripts/sim_fourstate.py --rtl $(RTL_FILES) --work $(FOURSTATE_FAULT_WORK)/$(1) \
  --patch tests/faults/fourstate_$(1).patch > $(FOURSTATE_FAULT_WORK)/$(1).log 2>&1 && \
  grep "^FOURSTATE FAIL" $(FOURSTATE_FAULT_WORK)/$(1).log
fourstate-faults:
	mkdir -p $(FOURSTATE_FAULT_WORK)
	$(call fourstate_fault,lane_done_reset)
	grep -q "UNKNOWN u_lane.\.sts_done" $(FOURSTATE_FAULT_WORK)/lane_done_reset.log
	$(call fourstate_fault,divider_remainder)
	grep -q "(gain lane . bin . real): unknown result bits" $(FOURSTATE_FAULT_WORK)/divider_remainder.log
	! grep -q "UNKNOWN" $(FOURSTATE_FAULT_WORK)/divider_remainder.log
	$(call fourstate_fault,bank_first_load)
	grep -q "(cross spectrum lane . bin . real): unknown result bits" $(FOURSTATE_FAULT_WORK)/bank_first_load.log
	! grep -q "UNKNOWN" $(FOURSTATE_FAULT_WORK)/bank_first_load.log

# Every bench run of the RTL from random register and memory starts (60 seeds each).
bench-random:
	$(PYTHON) scripts/bench_random.py --seeds 60 --first-seed 1 --jobs 6 --work build/checks/bench_random

# Equivalence of the lane's framing module before and after the registered last-bin compare.
# PROOF_FRAMING_NEW=FILE proves a bad copy instead, the deliberate bad input.
prove-last-bin:
	bash scripts/prove_last_bin.sh

# Idle power against the workload's. IDLE_RATIO_OPTIONS=--open-root-gate feeds the deliberate bad input.
idle-ratio:
	$(PYTHON) scripts/idle_ratio.py --top-netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --sdc $(CHECK_TOP_SDC) $(CHECK_PARASITICS) --work build/checks/idle_ratio_$(CHECK_STAGE) $(IDLE_RATIO_OPTIONS)

# SIGN-OFF LEVEL FILES
# The sign-off run's netlist is read unless the flow's database is newer.
CHECK_LANE_SIGNOFF ?= $(CURDIR)/build/signoff/mda_lane_full
CHECK_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/mda_top_full
CHECK2_WORK = $(CURDIR)/build/checks2
signoff_netlist = $(shell if [ -f $(1)/layout/final.v ] && ! [ $(2)/6_final.odb -nt $(1)/layout/final.v ]; \
  then echo $(1)/layout/final.v; else echo $(2)/6_final.v; fi)
CHECK2_LANE_NETLIST ?= $(call signoff_netlist,$(CHECK_LANE_SIGNOFF),$(CHECK_LANE_RESULTS))
CHECK2_TOP_NETLIST ?= $(call signoff_netlist,$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_RESULTS))
LEVEL_FILES = LANE_SIGNOFF=$(CHECK_LANE_SIGNOFF) LANE_RESULTS=$(CHECK_LANE_RESULTS) \
  TOP_SIGNOFF=$(CHECK_TOP_SIGNOFF) TOP_RESULTS=$(CHECK_TOP_RESULTS) SDC_DIR=$(CURDIR)/constraints

.PHONY: flat-timing scan-shift clock-tree tm2-spacing ir-total

# Flat timing of the top with the lane netlists, one sta session a mode and corner, two threads each.
# FLAT_TRIAL_TOP_NETLIST times an unfinished top without its parasitics, and then never passes.
FLAT_TIMING_WORK = $(CHECK2_WORK)/flat_timing
flat-timing:
	@mkdir -p $(FLAT_TIMING_WORK) && rm -f $(FLAT_TIMING_WORK)/*.summary $(FLAT_TIMING_WORK)/*.rc
	@for mode in func shift; do for corner in slow fast; do \
	  ( env $(addprefix FLAT_,$(LEVEL_FILES)) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_REPORT_DIR=$(FLAT_TIMING_WORK) FLAT_TRIAL_TOP_NETLIST=$(FLAT_TRIAL_TOP_NETLIST) \
	    sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT_TIMING_WORK)/$${mode}_$${corner}.log 2>&1; \
	    echo $$? > $(FLAT_TIMING_WORK)/$${mode}_$${corner}.rc ) & \
	done; done; wait
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  session=$(FLAT_TIMING_WORK)/$${mode}_$${corner}; \
	  grep -h '^\(note\|lane:\|top:\|cells:\)' $$session.log; \
	  cat $$session.summary 2>/dev/null; grep -h '^FLAT TIMING' $$session.log; \
	  [ "$$(cat $$session.rc)" = 0 ] && grep -q '^FLAT TIMING PASS' $$session.log || status=1; \
	done; done; \
	if [ $$status = 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL, see $(FLAT_TIMING_WORK)"; fi; \
	exit $$status

# Scan shift through every chain of the lane and of the top. SCAN_SHIFT_OPTIONS=--fault feeds the
# deliberate bad input, SCAN_SHIFT_TOP= leaves the top out.
SCAN_SHIFT_TOP ?= --top-netlist $(CHECK2_TOP_NETLIST)
scan-shift:
	$(PYTHON) scripts/sim_scan.py --lane-netlist $(CHECK2_LANE_NETLIST) $(SCAN_SHIFT_TOP) \
	  --work $(CHECK2_WORK)/scan_shift $(SCAN_SHIFT_OPTIONS)

# Clock tree latency, skew and slew at every corner and mode. CLOCK_TREE_TEST_LIMIT imposes a clock
# path transition limit, the deliberate bad input. CLOCK_TRIAL_TOP_NETLIST reads an unfinished top
# without its parasitics, and then never passes.
CLOCK_TREE_LEVELS ?= lane top
CLOCK_TREE_WORK = $(CHECK2_WORK)/clock_tree
clock-tree:
	@mkdir -p $(CLOCK_TREE_WORK) && rm -f $(CLOCK_TREE_WORK)/*.summary
	@status=0; for level in $(CLOCK_TREE_LEVELS); do for mode in func shift; do for corner in slow typ fast; do \
	  session=$(CLOCK_TREE_WORK)/$${level}_$${mode}_$${corner}; \
	  env $(addprefix CLOCK_,$(LEVEL_FILES)) CLOCK_LEVEL=$$level CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_REPORT_DIR=$(CLOCK_TREE_WORK) CLOCK_TEST_MAX_TRANSITION=$(CLOCK_TREE_TEST_LIMIT) \
    CLOCK_TRIAL_TOP_NETLIST=$(CLOCK_TRIAL_TOP_NETLIST) \
	    sta -no_splash -threads 4 -exit scripts/clock_tree.tcl > $$session.log 2>&1 || status=1; \
	  grep -h '^\(note\|deliberate\)' $$session.log; cat $$session.summary 2>/dev/null; \
	  grep -h '^CLOCK TREE' $$session.log; grep -q '^CLOCK TREE PASS' $$session.log || status=1; \
	done; done; done; \
	if [ $$status = 0 ]; then echo "CLOCK TREE PASS"; else echo "CLOCK TREE FAIL, see $(CLOCK_TREE_WORK)"; fi; \
	exit $$status

# Wide TopMetal2 spacing on the top's GDS. TM2_SPACING_OPTIONS=--synthetic checks a layout with one
# violation instead.
tm2-spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECK_TOP_RESULTS)/6_final.gds --work $(CHECK2_WORK)/tm2_spacing \
	  $(TM2_SPACING_OPTIONS)

# Static IR drop of both levels added per rail. IR_TOTAL_OPTIONS="--test-extra-drop 2.5" feeds a bad input.
ir-total:
	$(PYTHON) scripts/ir_total.py --lane $(CHECK_LANE_SIGNOFF)/report.json --top $(CHECK_TOP_SIGNOFF)/report.json \
	  $(IR_TOTAL_OPTIONS)

.PHONY: lane-clock-insertion lane-pin-order

# Clock insertion delay and skew of the signed-off lane, and the hold slack of its inputs, one
# OpenROAD session a corner on a copy of its database. Each corner's parasitics are extracted as
# the lane abstract's are. A session that fails or a corner without a result fails the target.
LANE_INSERTION_DATABASE ?= $(CHECK_LANE_RESULTS)/6_final.odb
LANE_INSERTION_WORK ?= $(CHECK2_WORK)/lane_clock_insertion
LANE_INSERTION_THREADS ?= 2
LANE_INSERTION_SDC ?= $(CURDIR)/constraints/mda_lane_func.sdc
# The top drives the clk pins of each side's two lanes from one sg13g2_buf_16.
LANE_INSERTION_TOP_DRIVER ?= sg13g2_buf_16
LANE_INSERTION_RESULTS = $(LANE_INSERTION_WORK)/results/ihp-sg13g2/mda_lane/base
LANE_INSERTION_LOGS = $(LANE_INSERTION_WORK)/logs/ihp-sg13g2/mda_lane/base
LANE_INSERTION_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  WORK_HOME=$(LANE_INSERTION_WORK) NUM_CORES=$(LANE_INSERTION_THREADS)
LANE_INSERTION_CORNERS = slow typ fast
define LANE_INSERTION_CORNER
$(LANE_INSERTION_FLOW) RUN_SCRIPT=$(CURDIR)/flow/lane/write_spef.tcl RUN_LOG_NAME_STEM=spef_$(1) \
  SPEF_FILE=$(LANE_INSERTION_WORK)/mda_lane_$(1).spef SPEF_CAP_FACTOR=$(LANE_CAP_FACTOR_$(1)) run > /dev/null && \
$(LANE_INSERTION_FLOW) CORNERS=$(1) RUN_SCRIPT=$(CURDIR)/scripts/lane_clock_insertion.tcl \
  RUN_LOG_NAME_STEM=insertion_$(1) INSERTION_SPEF=$(LANE_INSERTION_WORK)/mda_lane_$(1).spef \
  INSERTION_SDC=$(LANE_INSERTION_SDC) INSERTION_REPORT=$(LANE_INSERTION_WORK)/$(1).txt \
  INSERTION_TOP_DRIVER=$(LANE_INSERTION_TOP_DRIVER) run > /dev/null;
endef
lane-clock-insertion:
	@test -f $(LANE_INSERTION_DATABASE) || { echo "LANE CLOCK INSERTION FAIL: no $(LANE_INSERTION_DATABASE)"; exit 1; }
	rm -rf $(LANE_INSERTION_WORK) && mkdir -p $(LANE_INSERTION_RESULTS)
	cp $(LANE_INSERTION_DATABASE) $(LANE_INSERTION_RESULTS)/6_final.odb
	@echo "database $(LANE_INSERTION_DATABASE)"
	@$(foreach corner,$(LANE_INSERTION_CORNERS),$(call LANE_INSERTION_CORNER,$(corner))) true
	@status=0; for corner in slow typ fast; do \
	  log=$(LANE_INSERTION_LOGS)/insertion_$$corner.log; \
	  if grep -q "^LANE CLOCK INSERTION PASS $$corner$$" $$log 2>/dev/null && [ -s $(LANE_INSERTION_WORK)/$$corner.txt ]; then \
	    cat $(LANE_INSERTION_WORK)/$$corner.txt; \
	  else \
	    grep -h "^LANE CLOCK INSERTION FAIL" $$log 2>/dev/null || echo "LANE CLOCK INSERTION FAIL: no result at the $$corner corner"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "LANE CLOCK INSERTION PASS"; else echo "see $(LANE_INSERTION_LOGS)"; fi; exit $$status

# Pin order of the lane from its abstract, written as a document. LANE_PIN_ORDER_RUN names the run
# that made the database the abstract was written from.
LANE_PIN_ORDER_LEF ?= $(TOP_LANE_ABSTRACT)/mda_lane.lef
LANE_PIN_ORDER_RUN ?= lane-build-8
LANE_PIN_ORDER_OUT ?= doc/lane_pin_order.rst
lane-pin-order:
	$(PYTHON) scripts/pin_order.py $(LANE_PIN_ORDER_LEF) --run $(LANE_PIN_ORDER_RUN) --out $(LANE_PIN_ORDER_OUT)

.PHONY: size-breakdown

# Cells of each level by unit and by kind of flow-inserted cell. A missing or unparsable netlist
# fails the target.
SIZE_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
SIZE_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
SIZE_WORK ?= $(CHECK2_WORK)/size_breakdown
size-breakdown:
	$(PYTHON) scripts/size_breakdown.py $(SIZE_LANE_NETLIST) --top mda_lane --json $(SIZE_WORK)/mda_lane.json
	$(PYTHON) scripts/size_breakdown.py $(SIZE_TOP_NETLIST) --top mda_top --json $(SIZE_WORK)/mda_top.json

.PHONY: collisions

# Directed cases where requests meet on one address or resource, on the RTL. The test probes the
# hierarchy, so it runs on the RTL only.
COLLISIONS_WORK = build/checks/collisions
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(foreach name,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,\
  $(SRAM_MODEL_DIR)/$(name).v)
collisions:
	rm -rf $(COLLISIONS_WORK) && mkdir -p $(COLLISIONS_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mda_collisions_tb -j 4 --build-jobs 4 -Mdir $(COLLISIONS_WORK)/obj -o sim \
	  tests/power/clock_gates.v $(RTL_FILES) tests/collisions/mda_collisions_tb.sv $(SRAM_MODELS) \
	  > $(COLLISIONS_WORK)/build.log 2>&1 || { echo "COLLISIONS FAIL: build, see $(COLLISIONS_WORK)/build.log"; exit 1; }
	$(COLLISIONS_WORK)/obj/sim > $(COLLISIONS_WORK)/run.log 2>&1; status=$$?; tail -n 3 $(COLLISIONS_WORK)/run.log; \
	  [ $$status = 0 ] && grep -q "^COLLISIONS PASS" $(COLLISIONS_WORK)/run.log && ! grep -q "COLLISIONS FAIL" $(COLLISIONS_WORK)/run.log

# Asynchronous reset assertion in function mode: no register that a reset pin does not clear, and
# no SRAM or clock gate, may take the pin's assertion (scripts/check_reset_crossing.py). On the RTL,
# which Yosys elaborates with the lanes. RESET_CROSSING_PATCH applies a fault from tests/faults.
.PHONY: reset-crossing reset-crossing-faults
reset-crossing:
	$(PYTHON) scripts/check_reset_crossing.py --rtl $(RTL_FILES) --work build/checks/reset_crossing \
	  $(if $(RESET_CROSSING_PATCH),--patch $(RESET_CROSSING_PATCH))

# The check on its two deliberate bad inputs: passes only if it fails on each, naming a register.
RESET_CROSSING_FAULTS = reset_crossing_port_async reset_crossing_core_async
reset-crossing-faults:
	$(foreach fault,$(RESET_CROSSING_FAULTS),! $(PYTHON) scripts/check_reset_crossing.py --rtl $(RTL_FILES) \
	  --work build/checks/$(fault) --patch tests/faults/$(fault).patch > build/checks/$(fault).log 2>&1 && \
	  grep -q "REGISTER NOT CLEARED BY IT" build/checks/$(fault).log && \
	  grep "RESET CROSSING FAIL" build/checks/$(fault).log && ) true

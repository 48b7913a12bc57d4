# PROJECT CHECKS
# CHECK_STAGE selects the netlists: final (routed, with parasitics) or synth.
CHECK_STAGE ?= final
CHECK_TOP_RESULTS ?= $(CURDIR)/build/top/results/ihp-sg13g2/mda_top/base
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

.PHONY: fourstate fourstate-netlist idle-ratio

# Four-state reset simulation. FOURSTATE_PATCH applies a fault from tests/faults to a copy of the RTL.
fourstate:
	$(PYTHON) scripts/sim_fourstate.py --rtl $(RTL_FILES) --work build/checks/fourstate \
	  $(if $(FOURSTATE_PATCH),--patch $(FOURSTATE_PATCH))

fourstate-netlist:
	$(PYTHON) scripts/sim_fourstate.py --netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --work build/checks/fourstate_$(CHECK_STAGE)

# Idle power against the workload's. IDLE_RATIO_OPTIONS=--open-root-gate feeds the deliberate bad input.
idle-ratio:
	$(PYTHON) scripts/idle_ratio.py --top-netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --sdc $(CHECK_TOP_SDC) $(CHECK_PARASITICS) --work build/checks/idle_ratio_$(CHECK_STAGE) $(IDLE_RATIO_OPTIONS)

# LANE PARTITION
LANE_WORK = $(CURDIR)/build/lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/mda_lane/base
LANE_FLOW = mkdir -p $(LANE_WORK) && cd $(LANE_WORK) && $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_WORK)

.PHONY: lane-synth lane-floorplan lane-place lane-check-floorplan lane-ci

lane-synth:
	$(LANE_FLOW) synth

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) place

lane-check-floorplan:
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# Constraints of both modes, macros, placement, supplies, floorplan and scan on the placed lane
lane-ci: lane-place
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func \
	  CI_DATABASE=3_place.odb CI_SDC=$(CURDIR)/constraints/mda_lane_func.sdc run
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CI_DATABASE=3_place.odb CI_SDC=$(CURDIR)/constraints/mda_lane_shift.sdc run
	$(MAKE) --no-print-directory lane-check-floorplan

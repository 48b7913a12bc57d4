# LANE PARTITION
LANE_WORK = $(CURDIR)/build/lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/mda_lane/base
LANE_FLOW = mkdir -p $(LANE_WORK) && cd $(LANE_WORK) && $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_WORK)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views lane-signoff
.PHONY: lane-check-floorplan lane-ci

lane-synth:
	$(LANE_FLOW) synth

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) place

lane-cts: lane-place
	$(LANE_FLOW) cts

# Global route alone, to judge congestion and timing before the long detailed route
lane-grt: lane-cts
	$(LANE_FLOW) grt

lane-route: lane-cts
	$(LANE_FLOW) route

lane-final: lane-route
	$(LANE_FLOW) finish

# HAND-OFF VIEWS
# LEF and Liberty come from the top flow's abstract recipe, run into the lane's own folder, so
# that the top and the hand-off read views made the same way from the same database. The
# netlist, the constraints without port drivers and one SPEF for each corner are added here.
LANE_VIEWS = $(LANE_WORK)/views
LANE_CAP_FACTOR_slow = 1.12
LANE_CAP_FACTOR_typ = 1.0
LANE_CAP_FACTOR_fast = 0.88

lane-views: lane-final
	$(MAKE) --no-print-directory top-abstract-lane \
	  TOP_LANE_ABSTRACT=$(LANE_VIEWS) TOP_ABSTRACT_WORK=$(LANE_WORK)/views_work
	cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/mda_lane.v
	sed '/^set_driving_cell/d' $(LANE_RESULTS)/6_final.sdc > $(LANE_VIEWS)/mda_lane.sdc
	$(foreach corner,slow typ fast,$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/lane/write_spef.tcl \
	  RUN_LOG_NAME_STEM=spef_$(corner) SPEF_FILE=$(LANE_VIEWS)/mda_lane_$(corner).spef \
	  SPEF_CAP_FACTOR=$(LANE_CAP_FACTOR_$(corner)) run && ) true

lane-signoff: lane-final
	signoff run signoff/mda_lane.toml --out build/signoff/mda_lane

lane-check-floorplan:
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# Constraints of both modes, macros, placement, supplies, floorplan and scan on the placed lane
lane-ci: lane-place
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func \
	  CI_DATABASE=3_place.odb CI_SDC=$(CURDIR)/constraints/mda_lane_func.sdc run
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CI_DATABASE=3_place.odb CI_SDC=$(CURDIR)/constraints/mda_lane_shift.sdc run
	$(MAKE) --no-print-directory lane-check-floorplan

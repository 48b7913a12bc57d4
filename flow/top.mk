TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/..)
TOP_BUILD ?= $(TOP_ROOT)/build/top
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/mda_top/base
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/top/config.mk \
  WORK_HOME=$(TOP_BUILD) LANE_ABSTRACT=$(TOP_LANE_ABSTRACT)

# LANE ABSTRACT
# The views come from the lane's most advanced database, one session a corner, because with
# several corners loaded every view gets the slow corner's clock-to-output. They are written
# with the lane's constraints less the port drivers, which write_timing_model would otherwise
# count into every arc. Each view gets a library name of its own, so that the corners stay
# apart when the top reads them together. A routed lane is extracted afresh for each corner,
# with the capacitance scaled to that corner's RC as sign-off does.
LANE_RESULTS ?= $(TOP_ROOT)/build/lane/results/ihp-sg13g2/mda_lane/base
LANE_ABSTRACT_SOURCE ?= $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,\
  $(if $(wildcard $(LANE_RESULTS)/$(stage).odb),$(stage))))
LANE_CORNERS = slow fast typ
LANE_CAP_FACTOR_slow ?= 1.12
LANE_CAP_FACTOR_typ ?= 1.0
LANE_CAP_FACTOR_fast ?= 0.88
TOP_LANE_ABSTRACT = $(TOP_BUILD)/lane_abstract
TOP_ABSTRACT_WORK = $(TOP_BUILD)/lane_abstract_work
TOP_ABSTRACT_RESULTS = $(TOP_ABSTRACT_WORK)/results/ihp-sg13g2/mda_lane/base
TOP_ABSTRACT_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/lane/config.mk \
  WORK_HOME=$(TOP_ABSTRACT_WORK) ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)

define TOP_ABSTRACT_CORNER
	if [ "$(LANE_ABSTRACT_SOURCE)" = 6_final ]; then \
	  $(TOP_ABSTRACT_FLOW) RUN_SCRIPT=$(TOP_ROOT)/flow/lane/write_spef.tcl RUN_LOG_NAME_STEM=spef_$(1) \
	    SPEF_FILE=$(TOP_ABSTRACT_RESULTS)/6_final.spef SPEF_CAP_FACTOR=$(LANE_CAP_FACTOR_$(1)) run || exit 1; fi
	$(TOP_ABSTRACT_FLOW) CORNERS=$(1) do-generate_abstract
	cp $(TOP_ABSTRACT_WORK)/logs/ihp-sg13g2/mda_lane/base/generate_abstract.log \
	  $(TOP_ABSTRACT_WORK)/logs/ihp-sg13g2/mda_lane/base/generate_abstract_$(1).log
	sed "1s/^library (mda_lane)/library (mda_lane_$(1))/" \
	  $(TOP_ABSTRACT_RESULTS)/mda_lane_$(1).lib > $(TOP_LANE_ABSTRACT)/mda_lane_$(1).lib

endef

define TOP_ABSTRACT_RECIPE
	@test -n "$(LANE_ABSTRACT_SOURCE)" || { echo "no placed lane database in $(LANE_RESULTS)"; exit 1; }
	rm -rf $(TOP_ABSTRACT_WORK) && mkdir -p $(TOP_ABSTRACT_RESULTS) $(TOP_LANE_ABSTRACT)
	cp $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb $(TOP_ABSTRACT_RESULTS)/
	sed '/^set_driving_cell/d' $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).sdc \
	  > $(TOP_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).sdc
	$(foreach corner,$(LANE_CORNERS),$(call TOP_ABSTRACT_CORNER,$(corner)))
	cp $(TOP_ABSTRACT_RESULTS)/mda_lane.lef $(TOP_LANE_ABSTRACT)/
	echo "$(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb" > $(TOP_LANE_ABSTRACT)/source.txt
endef

.PHONY: top-abstract-lane
top-abstract-lane:
	$(TOP_ABSTRACT_RECIPE)

$(TOP_LANE_ABSTRACT)/mda_lane.lef: $(wildcard $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb)
	$(TOP_ABSTRACT_RECIPE)

# TOP THROUGH PLACEMENT
# The placed top is held to both modes' constraints and the physical rules by the shared checks.
.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_LANE_ABSTRACT)/mda_lane.lef
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/top/place_report.tcl RUN_LOG_NAME_STEM=place_report
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func \
	  CI_DATABASE=3_place.odb CI_SDC=$(TOP_ROOT)/constraints/mda_top_func.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CI_DATABASE=3_place.odb CI_SDC=$(TOP_ROOT)/constraints/mda_top_shift.sdc

# FLOORPLAN CHECK
# Outline, lanes, banks, keep-outs, pins, scan chains and spine utilization of the placed top.
# The specification's routing layers come from the locked limits file.
TOP_LIMITS ?= $(TOP_ROOT)/signoff/mda_top.limits.toml
.PHONY: top-check-floorplan
top-check-floorplan: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/check_floorplan_top.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  LIMITS_FILE=$(TOP_LIMITS)

# CLOCK TREE TO GDS
# Clock arrivals by sink group are reported at each corner after the tree and after routing.
# A third argument names a flow variant.
TOP_CLOCK_REPORT = $(foreach corner,slow fast,$(TOP_ORFS) run CORNERS=$(corner) \
  RUN_SCRIPT=$(TOP_FLOW_DIR)/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(1)_$(corner) \
  REPORT_DATABASE=$(2).odb REPORT_SDC=$(2).sdc REPORT_STAGE=$(1) $(if $(3),FLOW_VARIANT=$(3)) && ) true

.PHONY: top-cts top-grt top-route top-final top-signoff
top-cts: top-place
	$(TOP_ORFS) cts
	$(call TOP_CLOCK_REPORT,cts,4_cts)

# Global route alone, to judge congestion and timing before the long detailed route
top-grt: top-cts
	$(TOP_ORFS) grt
	$(call TOP_CLOCK_REPORT,grt,5_1_grt)

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish
	$(call TOP_CLOCK_REPORT,final,6_final)

# TREE VARIANT
# The tree and the global route again from the placed top, in a flow variant of their own, with
# the settings given on the command line (TOP_CLOCK_ROOT_DELAY=1, for one), so that trees are
# compared at global route, where the clock report reads the routed estimate. The stages run by
# their do- targets, which take the copied placement as it is.
TOP_TREE_VARIANT ?= tree
TOP_TREE_SOURCE ?= base
TOP_TREE_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/mda_top/$(TOP_TREE_VARIANT)
.PHONY: top-tree-variant
top-tree-variant:
	rm -rf $(TOP_TREE_RESULTS) $(foreach dir,objects logs reports,$(TOP_BUILD)/$(dir)/ihp-sg13g2/mda_top/$(TOP_TREE_VARIANT))
	mkdir -p $(TOP_TREE_RESULTS) $(TOP_BUILD)/objects/ihp-sg13g2/mda_top/$(TOP_TREE_VARIANT)
	cp -p $(TOP_BUILD)/results/ihp-sg13g2/mda_top/$(TOP_TREE_SOURCE)/[1-3]_* $(TOP_TREE_RESULTS)/
	cp -rp $(TOP_BUILD)/objects/ihp-sg13g2/mda_top/$(TOP_TREE_SOURCE)/. $(TOP_BUILD)/objects/ihp-sg13g2/mda_top/$(TOP_TREE_VARIANT)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_TREE_VARIANT) do-cts
	$(call TOP_CLOCK_REPORT,cts,4_cts,$(TOP_TREE_VARIANT))
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_TREE_VARIANT) do-grt
	$(call TOP_CLOCK_REPORT,grt,5_1_grt,$(TOP_TREE_VARIANT))

# ECO ON THE ROUTED TOP
# One scripted round of repair on the routed database (flow/top/eco.tcl), timed with sign-off's
# extraction of that database, in a flow variant of its own that is then finished to GDS. The
# flow's estimates at global route read about half the capacitance that the routed top has, so
# this round is part of every build, and sign-off reads its result.
TOP_ECO_VARIANT ?= eco
TOP_ECO_SOURCE ?= base
TOP_ECO_EXTRACTION = $(TOP_ROOT)/build/signoff/mda_top_$(TOP_ECO_SOURCE)_extraction
TOP_ECO_SPEF_DIR ?= $(TOP_ECO_EXTRACTION)/parasitics
TOP_ECO_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/mda_top/$(TOP_ECO_VARIANT)
.PHONY: top-eco top-closed top-eco-rounds
top-eco:
	rm -rf $(TOP_ECO_RESULTS) $(TOP_BUILD)/objects/ihp-sg13g2/mda_top/$(TOP_ECO_VARIANT)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_BUILD)/objects/ihp-sg13g2/mda_top/$(TOP_ECO_VARIANT)
	cp -p $(TOP_BUILD)/results/ihp-sg13g2/mda_top/$(TOP_ECO_SOURCE)/[1-5]_* $(TOP_ECO_RESULTS)/
	cp -rp $(TOP_BUILD)/objects/ihp-sg13g2/mda_top/$(TOP_ECO_SOURCE)/. $(TOP_BUILD)/objects/ihp-sg13g2/mda_top/$(TOP_ECO_VARIANT)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(TOP_FLOW_DIR)/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR)
	test -f $(TOP_ECO_RESULTS)/eco_nothing_to_repair || { \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-finish do-gds && \
	  $(call TOP_CLOCK_REPORT,final,6_final,$(TOP_ECO_VARIANT)); }

# The closed top takes rounds, each timed with sign-off's extraction of the round before it. A
# round sees the nets that it changes on an estimate only: on variant margin one round left 3 slew
# and 8 capacitance pins over their limits (run margin_eco2_full), a second 0 and 6 (run
# margin_eco3_timing), a third 0 and 1 (run margin_eco4_timing) and a fourth none (run
# margin_eco5_timing). From round TOP_ECO_ROUNDS on the rounds are closing rounds (eco.tcl), and
# they go on until one finds nothing to repair on its source, at most to round TOP_ECO_MAX_ROUNDS:
# with four fixed rounds, the fourth round of the build at d15a42a left one pin 0.8 fF over its
# capacitance limit (run clean_d15a42a_cont), and a trial fourth round that sized the pins within
# its margin left another 5.3 fF over, on a net that its rerouting lengthened. The source of the
# round that found nothing to repair, or the last round's result, becomes variant eco, which
# sign-off and the own checks read. TOP_ECO_FIRST_ROUND and TOP_ECO_FIRST_SOURCE take the rounds up
# again from a round's result in the same build folder.
TOP_ECO_ROUNDS ?= 4
TOP_ECO_MAX_ROUNDS ?= 7
TOP_ECO_FIRST_ROUND ?= 1
TOP_ECO_FIRST_SOURCE ?= base
TOP_VARIANT_DIRS = results logs reports objects
top-closed: top-final
	$(MAKE) --no-print-directory top-eco-rounds

top-eco-rounds:
	@test $(TOP_ECO_ROUNDS) -ge 1 || { echo "TOP_ECO_ROUNDS must be at least 1"; exit 1; }
	from=$(TOP_ECO_FIRST_SOURCE); round=$(TOP_ECO_FIRST_ROUND); \
	while [ $$round -le $(TOP_ECO_MAX_ROUNDS) ]; do \
	  variant=eco_round$$round; closing=0; [ $$round -ge $(TOP_ECO_ROUNDS) ] && closing=1; \
	  signoff run $(TOP_ROOT)/signoff/mda_top.toml -D variant=$$from --only parasitics \
	    --out $(TOP_ROOT)/build/signoff/mda_top_$${from}_extraction || exit 1; \
	  $(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=$$from TOP_ECO_VARIANT=$$variant \
	    TOP_ECO_CLOSING=$$closing || exit 1; \
	  if [ -f $(TOP_BUILD)/results/ihp-sg13g2/mda_top/$$variant/eco_nothing_to_repair ]; then \
	    echo "round $$round found nothing to repair on $$from"; break; fi; \
	  from=$$variant; round=$$((round + 1)); \
	done; \
	[ $$round -le $(TOP_ECO_MAX_ROUNDS) ] || echo "round $(TOP_ECO_MAX_ROUNDS) was the last: $$from goes to sign-off as it is"; \
	echo "variant eco is $$from"; \
	for dir in $(TOP_VARIANT_DIRS); do \
	  rm -rf $(TOP_BUILD)/$$dir/ihp-sg13g2/mda_top/eco; \
	  cp -rp $(TOP_BUILD)/$$dir/ihp-sg13g2/mda_top/$$from $(TOP_BUILD)/$$dir/ihp-sg13g2/mda_top/eco || exit 1; \
	done; \
	echo "$$from" > $(TOP_BUILD)/results/ihp-sg13g2/mda_top/eco/eco_source.txt

top-signoff: top-closed
	signoff run signoff/mda_top.toml --out build/signoff/mda_top

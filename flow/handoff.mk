# HAND-OFF VIEWS
# A level's folder is emptied first, so that a view that fails leaves no older copy behind.
HANDOFF_LANE_RESULTS ?= $(CURDIR)/build/lane/results/ihp-sg13g2/mda_lane/base
HANDOFF_TOP_RESULTS ?= $(CURDIR)/build/top/results/ihp-sg13g2/mda_top/eco
HANDOFF_LANE_STAGE ?= 6_final
HANDOFF_TOP_STAGE ?= 6_final
HANDOFF_VIEWS ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
HANDOFF_CORES ?= 2
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

HANDOFF_RESULTS_lane = $(HANDOFF_LANE_RESULTS)
HANDOFF_RESULTS_top = $(HANDOFF_TOP_RESULTS)
HANDOFF_STAGE_lane = $(HANDOFF_LANE_STAGE)
HANDOFF_STAGE_top = $(HANDOFF_TOP_STAGE)

# In the recipe of handoff-LEVEL, $* is the level
HANDOFF_SOURCE = $(HANDOFF_RESULTS_$*)/$(HANDOFF_STAGE_$*)
HANDOFF_LEVEL_VIEWS = $(HANDOFF_VIEWS)/mda_$*
HANDOFF_LINKED = $(HANDOFF_WORK)/$*/results/ihp-sg13g2/mda_$*/base
HANDOFF_FILES = mda_$*.gds mda_$*.lef mda_$*.v mda_$*.pg.v $(foreach corner,$(HANDOFF_CORNERS),\
  mda_$*_$(corner).lib mda_$*_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),mda_$*_$(mode).sdc)
HANDOFF_SESSION = cd $(HANDOFF_WORK)/$* && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(HANDOFF_WORK)/$* NUM_CORES=$(HANDOFF_CORES) \
  LANE_ABSTRACT=$(HANDOFF_VIEWS)/mda_lane HANDOFF_STAGE=$(HANDOFF_STAGE_$*) HANDOFF_VIEWS=$(HANDOFF_LEVEL_VIEWS) run

# Each corner is extracted as sign-off extracts it, with the capacitance scaled to that corner's RC,
# and its Liberty is written in a session of its own: with several corners loaded, every view got
# the slow corner's clock-to-output. The model's constraints have no port drivers, because
# write_timing_model counts the clock port's driver into every arc.
define HANDOFF_CORNER
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/lane/write_spef.tcl RUN_LOG_NAME_STEM=spef_$(1) \
	  SPEF_FILE=$(HANDOFF_LEVEL_VIEWS)/mda_$*_$(1).spef SPEF_CAP_FACTOR=$(LANE_CAP_FACTOR_$(1))
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_model.tcl RUN_LOG_NAME_STEM=liberty_$(1) \
	  HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_WORK)/$*/model.sdc

endef

# The constraints of each mode as sign-off reads them on the layout, at the slow corner, with the
# port budgets' reference registers written out.
define HANDOFF_MODE
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=sdc_$(1) \
	  HANDOFF_MODE=$(1) HANDOFF_SDC=$(CURDIR)/constraints/mda_$*_$(1).sdc

endef

.PHONY: handoff handoff-lane handoff-top
handoff: handoff-lane handoff-top

# The top's Liberty reads the lane's
handoff-top: handoff-lane

handoff-lane handoff-top: handoff-%:
	@test -f $(HANDOFF_SOURCE).odb || { echo "no database $(HANDOFF_SOURCE).odb"; exit 1; }
	rm -rf $(HANDOFF_LEVEL_VIEWS) $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF_LEVEL_VIEWS) $(HANDOFF_LINKED)
	ln -s $(HANDOFF_SOURCE).odb $(HANDOFF_LINKED)/
	echo "Written by make handoff from $(HANDOFF_SOURCE).odb" > $(HANDOFF_LEVEL_VIEWS)/source.txt

	cp $(HANDOFF_SOURCE).gds $(HANDOFF_LEVEL_VIEWS)/mda_$*.gds
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=abstract

	sed '/^set_driving_cell/d' constraints/mda_$*_func.sdc > $(HANDOFF_WORK)/$*/model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_CORNER,$(corner)))
	$(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_MODE,$(mode)))
	@for view in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_LEVEL_VIEWS)/$$view || { echo "view $$view not written"; exit 1; }; done

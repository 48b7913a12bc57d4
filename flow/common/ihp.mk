# Settings shared by every hardened level. A design config sets DESIGN_NAME, MACROS and its
# own files before including this one.

export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# LIBRARIES
# Standard cells come from the flow's platform, which is what sign-off reads. SRAM views come
# straight from the kit, which the platform lacks for the two-port macros.
STDCELL_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where the clock is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export SHARED_TIE_CELLS = sg13g2_tielo sg13g2_tiehi
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well. The H-tree puts no buffer on branches shorter
# than the buffer distance, so a compact group of 60 flops got one buffer driving 16 leaves:
# branching-point buffers keep every tree net within 8. CTS_ARGS replaces the single settings.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BRANCH_DISTANCE = 30
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -branching_point_buffers_distance $(CTS_BRANCH_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING AND FILL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/global_route_layers.tcl
# Decap cells are left out of fill so that Metal1 spacing stays clean.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

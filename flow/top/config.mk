export TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = mda_top
export DESIGN_NICKNAME = mda_top
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
export TOP_BANK_MASTER = $(MACROS)

include $(FLOW_COMMON)/ihp.mk

# LANE ABSTRACT
# The lanes are placed as macros from the lane's abstract, one Liberty view a corner.
export LANE_ABSTRACT ?= $(PROJECT_ROOT)/build/top/lane_abstract
export LANE_LEF = $(LANE_ABSTRACT)/mda_lane.lef
export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_ABSTRACT)/mda_lane_slow.lib
export SLOW_LIB_FILES += $(LANE_ABSTRACT)/mda_lane_slow.lib
export FAST_LIB_FILES += $(LANE_ABSTRACT)/mda_lane_fast.lib
export TYP_LIB_FILES += $(LANE_ABSTRACT)/mda_lane_typ.lib

# SOURCES
# The lane is the abstract's Liberty cell, so its own module is left out of the file list. The
# modules inside it stay in the list and are checked, which needs the lane's SRAMs known too.
TOP_DESIGN ?= $(PROJECT_ROOT)/design.json
TOP_DESIGN_FILES = $(PYTHON_EXE) $(FLOW_COMMON)/design_files.py $(TOP_DESIGN) --root $(PROJECT_ROOT)
ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(filter-out %/mda_lane.sv,$(shell $(TOP_DESIGN_FILES) files))
  export VERILOG_INCLUDE_DIRS := $(shell $(TOP_DESIGN_FILES) inc)
  export VERILOG_DEFINES := $(shell $(TOP_DESIGN_FILES) defines)
endif
LANE_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export LIB_FILES = $(SLOW_LIB_FILES) $(foreach macro,$(LANE_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# CONSTRAINTS
export SDC_FILE = $(PROJECT_ROOT)/constraints/mda_top_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_TEST_CONTROLS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# SYNTHESIS
export POST_SYNTH_TCL = $(FLOW_COMMON)/post_synth.tcl

# SCAN
# Flops become scan flops before the power grid is built. The top's own chains are scan bits 16
# to 19 on clk and 20 on axi_clk. Bits 0 to 15 carry the lanes' chains through.
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/scan_replace.tcl
export TOP_SCAN_CHAINS = 16 clk 17 clk 18 clk 19 clk 20 axi_clk
export SCAN_NO_TAIL = *stages?\[0?\]*

# FLOORPLAN
# The die is two lane outlines and the spine wide, and two outlines and the channel between
# upper and lower lanes tall, with a strip of rows all round for the port buffers. Every size
# is a whole number of 0.48 um sites and 3.78 um rows, so the lanes' pins stay on the top's
# tracks and no row is cut short of a site. The banks block Metal1 to Metal4, so some 1,100
# signals that cross the middle of the spine (lane settings and updates, bank reads for the
# result unit, the reference broadcast) climb through the columns beside the banks or over them
# on TopMetal1. With 108 um columns global routing did not converge, so the columns are 232 um.
export TOP_SPINE_WIDTH = 1248.00
export TOP_CHANNEL_HEIGHT = 56.70
export TOP_EDGE_X = 20.16
export TOP_EDGE_Y = 22.68
# Rows of the side strips open this far above and below each lane's stream pins, for the stream
# inputs' buffers, hold delay cells and diodes. With 20 um the hold repair at global route could not
# place 31 of its cells there.
export TOP_STREAM_WINDOW = 120.0
TOP_CORE_MARGIN_X = 1.92
TOP_CORE_MARGIN_Y = 3.78
LANE_OUTLINE := $(shell awk '/^ *SIZE /{print $$2, $$4; exit}' $(LANE_LEF) 2>/dev/null)
DIE_WIDTH := $(shell echo $(LANE_OUTLINE) | \
  awk '{printf "%.2f", 2 * ($(TOP_EDGE_X) + $$1) + $(TOP_SPINE_WIDTH)}')
DIE_HEIGHT := $(shell echo $(LANE_OUTLINE) | \
  awk '{printf "%.2f", 2 * ($(TOP_EDGE_Y) + $$2) + $(TOP_CHANNEL_HEIGHT)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(TOP_CORE_MARGIN_X) $(TOP_CORE_MARGIN_Y) \
  $(shell awk 'BEGIN {printf "%.2f %.2f", $(DIE_WIDTH) - $(TOP_CORE_MARGIN_X), $(DIE_HEIGHT) - $(TOP_CORE_MARGIN_Y)}')

# Each pair of banks has a strip of 32 rows between them for its registers, with a band of 4
# rows along each bank's pins kept half free for hold delay cells. Pairs stand 2 rows apart.
export TOP_BANK_STRIP = 120.96
export TOP_BANK_PIN_BAND = 15.12
export TOP_PAIR_GAP = 7.56
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_DIR)/rows.tcl
# Rows stop 0.5 um short of each bank's top and bottom edges. With no halo (the first full pass)
# the rows that abutted a bank carried their Metal1 rails onto the bank's pin-edge Metal1 (eight
# LVS faults) and their wells and implants into its edge (4,618 DRC markers).
export TOP_ROW_HALO_Y ?= 0.5
# Rows that come within this of a bank's outer edge are cut across the bank and its side halos.
export TOP_BANK_OUTER_HALO = 2.5
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = TopMetal1

# SIZING
# The platform lets repair swap a cell only for one of the same footprint. The top's long nets
# then kept small drivers: in the first full pass sg13g2_buf_1 and sg13g2_mux2_1 drove 0.27 to
# 0.35 pF on the reset tree and failed recovery, so the top sizes across footprints.
TOP_MATCH_CELL_FOOTPRINT ?= 0
override export MATCH_CELL_FOOTPRINT = $(TOP_MATCH_CELL_FOOTPRINT)
# Every repair keeps 40% of the slew limit and 20% of the capacitance limit in hand, as in the lane.
# Without margins the top's broadcast and scan-enable trees were built of sg13g2_buf_1 at 1 ns of
# slew, and the first full pass had 102 slew and 156 capacitance misses once extracted.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# PLACEMENT
# Wire parasitics fitted to the extraction rules, with the capacitance scaled to the top's routed nets
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl
export TOP_WIRE_CAP_FACTOR = 1.44
export PLACE_DENSITY = 0.60
# PAIR PLACEMENT TRIAL
# Global placement puts much of a pair's own logic outside the strip between its banks: on the
# mended RTL's build, 6% of pair 0's cells and 12% of pair 1's stood in their own strips
# (scripts/pair_strips_report.tcl), and routed paths from pair 0's update_ready to its sum
# registers crossed bank rows twice. With TOP_PAIR_PLACE = 1 each pair's cells are placed again in
# its strip after global placement (pair_cells.tcl): TOP_PAIR_SPREAD = strip or spine is the width
# they spread over, and with TOP_PAIR_REPLACE = 1 the other cells are then placed again around them,
# kept out of the strips with TOP_PAIR_KEEP_OUT = 1.
# None of the trials routed without overflow at global route (run record "Top thirteenth pass"), so
# the build leaves it off.
export TOP_PAIR_PLACE ?= 0
export TOP_PAIR_SPREAD ?= strip
export TOP_PAIR_REPLACE ?= 1
export TOP_PAIR_KEEP_OUT ?= 0
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_detail_place.tcl

# CLOCK TREE
# The tree is built for the registers and clock gates alone. The banks then join the leaves of
# their gated trees, each pair of lanes gets a buffer of its own from the root, and delay cells
# at axi_clk's root bring its registers level with clk's.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export TOP_LANE_CLOCK_BUFFER = sg13g2_buf_16
export TOP_LANE_CLOCK_PITCH = 300.0
export TOP_AXI_CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export TOP_AXI_CLOCK_DRIVE_CELL = sg13g2_buf_16
export TOP_AXI_CLOCK_DELAY_STEP = 0.59
export TOP_AXI_CLOCK_TRIM_CELL = sg13g2_buf_2
export TOP_AXI_CLOCK_TRIM_STEP = 0.10
export TOP_AXI_CLOCK_DELAY_MAX = 20
# With TOP_CLOCK_TRUNK = 1 the clk port drives a trunk of our own up the columns beside the banks,
# with one tap a column segment and strip half, and the tree builder builds the subtrees under
# the taps (clock_trunk.tcl).
export TOP_CLOCK_TRUNK ?= 1
export TOP_CLOCK_TAP_CELL = sg13g2_buf_16
export TOP_CLOCK_TRUNK_PITCH = 150.0
# With TOP_CLOCK_GATE_COPIES = 1 each clock gate gets a copy in every trunk group that holds some of
# its registers, so that no gated net crosses a bank (clock_gate_copies.tcl).
export TOP_CLOCK_GATE_COPIES ?= 1
# With TOP_CLOCK_ROOT_DELAY = 1 one chain of buffers beside the clk port, ahead of the register
# tree's root and behind the lanes' branches, brings the top's registers level with the lanes'
# (clock_root_delay.tcl). TOP_CLOCK_NO_INSERTION_DELAY = 1 turns off the tree builder's latency
# balancer.
export TOP_CLOCK_ROOT_DELAY ?= 1
export TOP_CLOCK_ROOT_DELAY_CELL = sg13g2_buf_2
export TOP_CLOCK_ROOT_DELAY_MAX = 40
TOP_CLOCK_NO_INSERTION_DELAY ?= 0
ifeq ($(TOP_CLOCK_NO_INSERTION_DELAY),1)
  export CTS_ARGS += -no_insertion_delay
endif

# ROUTING
# Diodes sit at the lanes' input pins and beside every gate on a lane output or a top input,
# because the lane's abstract shows the router no antenna areas.
export TOP_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# Setup is repaired at global route to this margin. Release 1.0's global-route stage ended its
# repair at +0.002 ns and sign-off's extraction of the routed top read -0.793 ns: nets that cross
# a bank row detour in detailed routing, and the worst of them carried 3.5 to 6 times the
# placement estimate's capacitance (run record "Top sixth pass").
export TOP_ROUTE_SETUP_MARGIN ?= 0.8
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/port_net_names.tcl
# Margins of the repair after the antenna diodes, as the lane's flow uses them
export TOP_ROUTE_SLEW_MARGIN = 40
export TOP_ROUTE_CAP_MARGIN = 20
export TOP_RESET_DELAY_CELL = sg13g2_dlygate4sd3_1
# The ECO round estimates the nets that it changes at this multiple of the flow's wire
# capacitance (eco.tcl).
export TOP_ECO_WIRE_CAP_SCALE ?= 1.62
export TOP_ECO_SLEW_MARGIN ?= 10
export TOP_ECO_CAP_MARGIN ?= 10
# Set to 1 by the build for its closing rounds, which size the drivers within the margin as well
# (size_over_limit.tcl), keep long nets on near-critical paths (eco.tcl) and stop when there is
# nothing to repair; the most pins read per check then.
export TOP_ECO_CLOSING ?= 0
export TOP_ECO_LIMIT_COUNT ?= 5000
# In the closing rounds, nets with more wire than this (fF, sign-off's extraction) on paths with less
# setup slack than this (ns) keep their cells through the timing repair (eco.tcl).
export TOP_ECO_KEEP_WIRE_CAP ?= 150
export TOP_ECO_KEEP_SLACK ?= 0.3
export TOP_ECO_SETUP_ARGS ?= -skip_buffering -skip_gate_cloning
export TOP_ECO_LIMIT_BUFFER = sg13g2_buf_8
export TOP_ECO_PIN_BUFFER = sg13g2_buf_4
# Input-port paths whose hold the round reads under this floor get a delay cell ahead of their
# endpoint (eco.tcl).
export TOP_ECO_PORT_HOLD_FLOOR ?= 0.10
export TOP_ECO_PORT_HOLD_CELL = sg13g2_dlygate4sd1_1
# The worst tenth of the nets by slack are routed first and kept on the layers of least
# resistance: on the twelfth pass's tree this took the routed estimate from -0.08 to +0.10 ns for
# 1% more wire, with no overflow (run grt_resistance).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose \
  -critical_nets_percentage 10 -resistance_aware
export EDGE_DIODE_CELL = sg13g2_antennanp
export EDGE_DIODE_BLOCKS = mda_lane
export TOP_PORT_BUFFER = sg13g2_buf_4
# Detailed routing stops after 40 iterations. The routed top of top-build-2 (variant edge) had 4
# Metal2 shorts left from the 35th iteration on, and its 43rd iteration, on stubborn tiles, had run
# 20 minutes at 60% when the run was stopped. The route stops at the 40th, and the shorts left are
# for the ECO stage, whose detailed route runs again on the routed database.
export DETAILED_ROUTE_END_ITERATION = 40

# GDS
# The lane's own GDS already holds its SRAMs.
LANE_GDS ?= $(PROJECT_ROOT)/build/lane/results/ihp-sg13g2/mda_lane/base/6_final.gds
export ADDITIONAL_GDS += $(LANE_GDS)

LANE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(LANE_DIR)/../..)
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = mda_lane
export DESIGN_NICKNAME = mda_lane
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

include $(FLOW_COMMON)/ihp.mk

# SOURCES
LANE_DESIGN ?= $(PROJECT_ROOT)/designs/mda_lane.json
ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(shell $(PYTHON_EXE) $(FLOW_COMMON)/design_files.py $(LANE_DESIGN) files --root $(PROJECT_ROOT))
  export VERILOG_INCLUDE_DIRS := $(shell $(PYTHON_EXE) $(FLOW_COMMON)/design_files.py $(LANE_DESIGN) inc --root $(PROJECT_ROOT))
  export VERILOG_DEFINES := $(shell $(PYTHON_EXE) $(FLOW_COMMON)/design_files.py $(LANE_DESIGN) defines --root $(PROJECT_ROOT))
endif

# CONSTRAINTS
export SDC_FILE = $(PROJECT_ROOT)/constraints/mda_lane_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_TEST_CONTROLS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# WIRE PARASITICS
# Estimates at every stage use values fitted to the extraction rules (layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl

# LIMITS
export LIMITS_FILE = $(PROJECT_ROOT)/signoff/mda_lane.limits.toml

# SYNTHESIS
export POST_SYNTH_TCL = $(FLOW_COMMON)/post_synth.tcl

# FLOORPLAN
# The outline was sized from the trial netlist at 52% (outline.py, which still writes its figures to
# outline.mk after every synthesis) and is fixed at RTL freeze. The floorplan check holds the
# utilization to 52% within the tolerance.
export OUTLINE_WIDTH = 1840.32
export OUTLINE_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 1.5
export DIE_AREA = 0 0 1840.32 782.46
export CORE_AREA = 4.80 3.78 1835.52 778.68
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_replace.tcl
export POST_FLOORPLAN_TCL = $(LANE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export TAPCELL_TCL = $(LANE_DIR)/rows.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = 10 8
export SRAM_PIN_BAND = 30
# SRAM instances from the outer edge inwards: accumulator low, accumulator high, autospectrum
export SRAM_ORDER = *u_sum_low.* *u_sum_high.* *u_autospectrum.*

# SCAN
export SCAN_CHAINS = 4
export SCAN_NO_TAIL = u_reset_sync.stages?\[0?\]*
export SCAN_OUT_BUFFER = sg13g2_buf_1 A X

# CLOCK TREE
# A strong buffer drives the root clock gate's enable from beside its logic (post_cts.tcl).
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl
export LANE_ROOT_GATE = u_root_gate.u_gate
export LANE_ROOT_ENABLE_BUFFER = sg13g2_buf_8
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_detail_place.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# REPAIR
# The address nets to the two accumulator SRAMs run along both macros' pin edges, where the
# extracted capacitance came out 1.8 times the estimate. Repair aims 40% inside the slew limit
# and 20% inside the capacitance limit, so that both hold at the slow corner's maximum RC.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/pre_global_route.tcl
export EDGE_DIODE_CELL = sg13g2_antennanp

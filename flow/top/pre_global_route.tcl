source $::env(TOP_DIR)/route_layers.tcl
source $::env(TOP_DIR)/clock_rules.tcl
source $::env(TOP_DIR)/port_buffers.tcl
source $::env(TOP_DIR)/routed_repair.tcl
source $::env(TOP_DIR)/lane_diodes.tcl
source $::env(FLOW_COMMON)/edge_diodes.tcl

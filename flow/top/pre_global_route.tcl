# The global-route stage's timing repairs (routed_repair.tcl, the stock stage and
# post_global_route.tcl) keep the top's setup margin; the other stages keep the flow's.
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_ROUTE_SETUP_MARGIN)
source $::env(TOP_DIR)/route_layers.tcl
source $::env(TOP_DIR)/clock_rules.tcl
source $::env(TOP_DIR)/port_buffers.tcl
source $::env(TOP_DIR)/routed_repair.tcl
source $::env(TOP_DIR)/lane_diodes.tcl
source $::env(FLOW_COMMON)/edge_diodes.tcl

source $::env(FLOW_COMMON)/global_route_layers.tcl
source $::env(FLOW_COMMON)/edge_diodes.tcl

# Every signal that crosses a bank row has to climb through the columns beside the banks on
# Metal2, Metal4 or TopMetal1, or over the banks on TopMetal1, and then turn into the strips
# between the banks on Metal3 or Metal5, so the top leaves those layers more of their tracks
# than the shared settings do.
source $::env(FLOW_COMMON)/global_route_layers.tcl
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15

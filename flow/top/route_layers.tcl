# Every signal that crosses a bank row has to climb through the columns beside the banks on
# Metal2, Metal4 or TopMetal1, or over the banks on TopMetal1, and then turn into the strips
# between the banks on Metal3 or Metal5, so the top leaves those layers more of their tracks
# than the lane does. The hold delay cells crowd the strips along the bank pins, which Metal3
# and Metal5 serve.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) 0.3
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

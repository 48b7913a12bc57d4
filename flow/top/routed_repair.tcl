# TIMING REPAIR ON ROUTED ESTIMATES
# The latency balancer's delay buffers sit in chains that cross the bank rows, and routed
# around the banks the top's registers are clocked about 1.1 ns later at the slow corner than the
# placement estimate says, while the lanes' short branches barely move. The tree is therefore
# judged on a first global route, and setup and hold are repaired on its parasitics before the
# route that is kept.
source $::env(TOP_DIR)/route_layers.tcl
global_route -allow_congestion -congestion_iterations 10
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement -verbose

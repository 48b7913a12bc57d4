source $::env(TOP_DIR)/bank_clocks.tcl
source $::env(TOP_DIR)/lane_clocks.tcl
if {$::env(TOP_CLOCK_ROOT_DELAY)} {
  source $::env(TOP_DIR)/clock_root_delay.tcl
}
source $::env(TOP_DIR)/clock_fanout.tcl
source $::env(TOP_DIR)/axi_clock.tcl
detailed_placement
source $::env(FLOW_COMMON)/post_cts.tcl
global_connect

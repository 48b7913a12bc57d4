source $::env(FLOW_COMMON)/share_ties.tcl
source $::env(TOP_DIR)/scan_chains.tcl
estimate_parasitics -placement

source $::env(FLOW_COMMON)/share_ties.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
estimate_parasitics -placement

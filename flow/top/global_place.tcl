if {$::env(TOP_PAIR_PLACE)} {
  source $::env(TOP_DIR)/pair_cells.tcl
}
source $::env(FLOW_COMMON)/share_ties.tcl
source $::env(TOP_DIR)/scan_chains.tcl
estimate_parasitics -placement

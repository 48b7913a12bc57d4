source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/place_report.txt w]

# TIMING
# The flow's constraints are the functional ones with scan_en free.
foreach corner $::env(CORNERS) {
  set wns [sta::worst_slack -max -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  puts $report [format "setup %-5s wns %8.3f ns  tns %10.3f ns" $corner $wns $tns]
}
foreach corner $::env(CORNERS) {
  puts $report [format "hold  %-5s wns %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}

# CELLS
set counts [dict create standard 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts standard
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob [$master getName] {
    sg13g2_*df* { dict incr counts flops }
    sg13g2_*lgcp* { dict incr counts clock_gates }
    sg13g2_buf* - sg13g2_dlygate* { dict incr counts buffers }
    sg13g2_inv* { dict incr counts inverters }
    sg13g2_tie* { dict incr counts ties }
  }
}
dict for {kind count} $counts {
  puts $report [format "cells %-12s %8d" $kind $count]
}
puts $report [format "cells area         %10.0f um2" $cell_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/place_report.txt]

# CLOCK ARRIVALS BY SINK GROUP
# Run with one corner loaded. A lane's registers are clocked its clock-tree-path delay after its
# pin, so the lanes are given from pin arrival plus the view's minimum and maximum of that delay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[string match 6_* $::env(REPORT_DATABASE)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $::env(REPORT_DATABASE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
set report [open $::env(REPORTS_DIR)/clock_$::env(REPORT_STAGE)_$corner.txt w]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {label values} {
  global report
  if {![llength $values]} return
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts $report [format "%-22s %5d  min %6.3f  mean %6.3f  max %6.3f ns" $label [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# lanes
# the lane view's rising clock-tree-path delays, minimum and maximum
set view [open $::env(LANE_ABSTRACT)/mda_lane_$corner.lib]
set text [read $view]
close $view
regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} \
  $text -> inside_min inside_max
foreach lane {0 1 2 3} {
  set at [arrival [get_pins u_lane$lane/clk]]
  puts $report [format "lane %d pin %6.3f  registers %6.3f to %6.3f ns" $lane $at \
    [expr {$at + $inside_min}] [expr {$at + $inside_max}]]
}

# banks and flops
set banks {}
set flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq $::env(TOP_BANK_MASTER)} {
    set value [arrival [get_pins $name/A_CLK]]
    lappend banks $value
    puts $report [format "bank %-50s %6.3f ns" $name $value]
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set pin [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] ? [get_property [lindex $clocks 0] name] : "none"}]
    dict lappend flops $clock [arrival $pin]
  }
}
summary "banks" $banks
dict for {clock values} $flops {
  summary "flops on $clock" $values
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_$::env(REPORT_STAGE)_$corner.txt]

# LANE CLOCK BRANCHES
# Each side's two lanes take their clock from a buffer of their own beside their pins, driven
# from the root net ahead of the top's tree. The lanes' registers are clocked their insertion
# delay after the pins, which the top's tree matches at its own registers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TOP_LANE_CLOCK_BUFFER)]
set sides [dict create]
foreach {lane net_name} $::top_lane_clocks {
  set pin [[$block findInst $lane] findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend sides [expr {$x < [[$block getDieArea] xCenter] ? "left" : "right"}] [list $pin $x $y]
  set root [$block findNet $net_name]
}
dict for {side pins} $sides {
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign $entry pin x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master "lane_clock_buffer_$side"]
  set branch [odb::dbNet_create $block "lane_clock_$side"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $branch
  foreach entry $pins {
    [lindex $entry 0] connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
}

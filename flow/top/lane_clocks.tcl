# LANE CLOCK BRANCHES
# Each side's two lanes take their clock from a buffer of their own beside their pins, driven
# from the root net ahead of the top's tree. The lanes' registers are clocked their insertion
# delay after the pins, which the top's tree matches at its own registers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TOP_LANE_CLOCK_BUFFER)]

# PORT BUFFER
# The clk port's own net reaches the register tree's root beside the port and both lanes' branches
# 1.5 mm away. Driven by the port alone, it reached the lanes' buffers at global route with 1.7 ns
# of slew and 0.9 ns of delay, so one strong buffer beside the port drives it instead.
set port [$block findBTerm clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set port_buffer [odb::dbInst_create $block $buffer_master clk_port_buffer]
set port_out [odb::dbNet_create $block clk_port_out]
$port_out setSigType CLOCK
foreach pin [$port_net getITerms] {
  $pin disconnect
  $pin connect $port_out
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $port_out
$port_buffer setLocation [expr {$port_x - [ord::microns_to_dbu 12.0]}] [expr {$port_y + [ord::microns_to_dbu 6.0]}]
$port_buffer setPlacementStatus PLACED
set sides [dict create]
foreach {lane net_name} $::top_lane_clocks {
  set pin [[$block findInst $lane] findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend sides [expr {$x < [[$block getDieArea] xCenter] ? "left" : "right"}] [list $pin $x $y]
  set root $port_out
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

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
  set buffer_x [expr {$sum_x / [llength $pins]}]
  set buffer_y [expr {$sum_y / [llength $pins]}]

  # Repeaters along the branch, out along the bottom and up the column, keep each net short, so
  # that the estimate that the root delay is sized on holds once routed. As one net from the port
  # buffer, the branch reached the lanes' buffers 0.7 to 0.85 ns later at global route than
  # estimated (trial region6).
  set column_x [expr {$buffer_x + ($side eq "left" ? 1 : -1) * [ord::microns_to_dbu 30.0]}]
  set start_y [expr {$port_y + [ord::microns_to_dbu 30.0]}]
  set across [expr {abs($column_x - $port_x)}]
  set length [expr {$across + abs($buffer_y - $start_y)}]
  set pitch [ord::microns_to_dbu $::env(TOP_LANE_CLOCK_PITCH)]
  set input $root
  for {set step 1} {$step * $pitch < $length} {incr step} {
    set reach [expr {$step * $pitch}]
    if {$reach <= $across} {
      set x [expr {$port_x + ($column_x > $port_x ? $reach : -$reach)}]
      set y $start_y
    } else {
      set x $column_x
      set y [expr {$start_y + ($reach - $across)}]
    }
    set repeater [odb::dbInst_create $block $buffer_master "lane_clock_repeater_${side}_$step"]
    set net [odb::dbNet_create $block "lane_clock_${side}_$step"]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $input
    [$repeater findITerm X] connect $net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set input $net
  }

  set buffer [odb::dbInst_create $block $buffer_master "lane_clock_buffer_$side"]
  set branch [odb::dbNet_create $block "lane_clock_$side"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $branch
  foreach entry $pins {
    [lindex $entry 0] connect $branch
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
}

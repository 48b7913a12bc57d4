# REGISTER TREE DELAY AT THE ROOT
# The lanes' registers are clocked their view's clock-tree-path delay after their pins, about
# 2.5 ns, while the top's tree is shallower. The delay that brings the top's registers level with
# the lanes' registers sits in one chain of buffers beside the clk port, between the port and the
# register tree's root, while the lanes' branches leave the port net ahead of it. Its wires are
# short, so the estimate holds once routed. One buffer is added at a time until the gap is under
# half the last buffer's delay.
set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_net [$block findNet clk_port_out]
if {$port_net eq "NULL"} { set port_net [$port getNet] }
lassign [$port getFirstPinLocation] found port_x port_y
set cell [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT_DELAY_CELL)]
if {$cell eq "NULL"} {
  utl::error FLW 970 "no master $::env(TOP_CLOCK_ROOT_DELAY_CELL)"
}

# The lanes' registers are clocked the view's clock-tree-path delay after their pins.
proc lane_inside_mean {} {
  set corner [lindex $::env(CORNERS) 0]
  set view [open $::env(LANE_ABSTRACT)/mda_lane_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} \
        $text -> inside_min inside_max]} {
    utl::error FLW 971 "no clock-tree-path delay for clk in the lane view of $corner"
  }
  return [expr {($inside_min + $inside_max) / 2.0}]
}

proc lane_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins u_lane*/clk] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} { utl::error FLW 972 "no lane clock pin" }
  return [expr {$sum / $count + [lane_inside_mean]}]
}

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

estimate_parasitics -placement
set gap [expr {[lane_register_mean] - [top_register_mean]}]
utl::info FLW 974 [format "top registers %.3f ns ahead of the lanes' registers before the root delay" $gap]

if {$gap <= 0} {
  utl::warn FLW 976 "no root delay: the top's registers are not ahead of the lanes' registers"
  return
}

# The register tree's root: every load of the port net but the lanes' branches.
set tree_loads {}
foreach pin [$port_net getITerms] {
  if {[$pin isOutputSignal] || [string match lane_clock_* [[$pin getInst] getName]]} continue
  lappend tree_loads $pin
}
if {![llength $tree_loads]} {
  utl::error FLW 973 "the clk port net has no load besides the lanes' branches"
}
set tree_net [odb::dbNet_create $block clk_register_root]
$tree_net setSigType CLOCK
foreach pin $tree_loads {
  $pin disconnect
  $pin connect $tree_net
}

# The chain grows at its input: each new buffer is driven from the port net and drives the one
# before it, in a column above the port.
set input_pin ""
set output_pin ""
foreach mterm [$cell getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[$mterm getIoType] eq "INPUT"} { set input_pin [$mterm getName] }
  if {[$mterm getIoType] eq "OUTPUT"} { set output_pin [$mterm getName] }
}
set count 0
set row [ord::microns_to_dbu 3.78]
while {$gap > 0 && $count < $::env(TOP_CLOCK_ROOT_DELAY_MAX)} {
  set buffer [odb::dbInst_create $block $cell "clk_root_delay_$count"]
  if {$count == 0} {
    [$buffer findITerm $output_pin] connect $tree_net
  } else {
    # the chain's last input moves from the port net to the new buffer's output
    set link [odb::dbNet_create $block "clk_root_delay_net_$count"]
    $link setSigType CLOCK
    set previous [[$block findInst "clk_root_delay_[expr {$count - 1}]"] findITerm $input_pin]
    $previous disconnect
    $previous connect $link
    [$buffer findITerm $output_pin] connect $link
  }
  [$buffer findITerm $input_pin] connect $port_net
  $buffer setLocation [expr {$port_x + ($count / 8) * [ord::microns_to_dbu 12.0]}] \
    [expr {$port_y + [ord::microns_to_dbu 8.0] + ($count % 8) * $row}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  incr count
  estimate_parasitics -placement
  set left [expr {[lane_register_mean] - [top_register_mean]}]
  set step [expr {$gap - $left}]
  set gap $left
  utl::info FLW 975 [format "clk root delay buffer %d, top registers %.3f ns ahead of the lanes' registers" \
    $count $gap]
  if {$step <= 0 || $gap < $step / 2} break
}

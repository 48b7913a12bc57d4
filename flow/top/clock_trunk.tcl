# CLK TRUNK
# The tree builder draws its nets straight, but no vertical layer below TopMetal1 crosses a bank,
# so a net between two strips is routed round the banks. The clk port therefore drives a trunk of
# our own, placed so that every trunk net has a straight route. A root buffer above the port drives
# the control area's tap and a chain of buffers up each column beside the banks. The chains drive
# the taps of their column's segments, one a pair, and of their side's half of every strip, all
# within the column or at the strip's end. The tree builder then builds each tap's subtree inside
# its group, and its latency balancer levels the taps.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y

proc microns {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# Banks by pair, lower and upper box
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BANK_MASTER)} continue
  regexp {g_pair\W*(\d+)\W.*g_bank\W*(\d+)} [$inst getName] -> pair side
  set box [$inst getBBox]
  dict set pairs $pair $side [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [dict get $pairs 0 0] bank_left banks_bottom bank_right -
set bank_middle [expr {($bank_left + $bank_right) / 2.0}]
set lane_width [microns [[[ord::get_db] findMaster mda_lane] getWidth]]
set spine_left [expr {$::env(TOP_EDGE_X) + $lane_width}]
set spine_right [expr {[microns [[$block getDieArea] xMax]] - $::env(TOP_EDGE_X) - $lane_width}]
set columns [dict create left [expr {($spine_left + $bank_left) / 2.0}] right [expr {($bank_right + $spine_right) / 2.0}]]

# A pair's segment runs from its lower bank's foot to the next pair's, and the top pair's to the core top.
set segments {}
foreach pair [lsort -integer [dict keys $pairs]] {
  lappend segments $pair [lindex [dict get $pairs $pair 0] 1]
}

proc group_of {x y} {
  foreach name {bank_left bank_right bank_middle banks_bottom pairs segments} {
    set $name $::clock_trunk($name)
  }
  if {$y < $banks_bottom} { return control }
  set side [expr {$x < $bank_middle ? "left" : "right"}]
  if {$x > $bank_left && $x < $bank_right} {
    dict for {pair sides} $pairs {
      if {$y > [lindex [dict get $sides 0] 3] && $y < [lindex [dict get $sides 1] 1]} {
        return "strip $pair $side"
      }
    }
  }
  set segment [lindex $segments 0]
  foreach {pair foot} $segments {
    if {$y >= $foot} { set segment $pair }
  }
  return "column $segment $side"
}

foreach name {bank_left bank_right bank_middle banks_bottom pairs segments} {
  set ::clock_trunk($name) [set $name]
}

if {$::env(TOP_CLOCK_GATE_COPIES)} {
  source $::env(TOP_DIR)/clock_gate_copies.tcl
}

# SINKS BY GROUP
set groups [dict create]
foreach pin [$port_net getITerms] {
  if {[$pin isOutputSignal]} continue
  lassign [$pin getAvgXY] found x y
  dict lappend groups [group_of [microns $x] [microns $y]] $pin
}

proc add_buffer {name x y input output} {
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_CELL)]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $buffer
}

# A net never takes its driver's name, which a SPEF reader takes for the instance's pin.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# TAPS
# A column segment's tap stands at its sinks' centroid, a strip half's at the strip's end.
set taps {}
dict for {group pins} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set side [lindex $group end]
  switch [lindex $group 0] {
    strip {
      set x [expr {$side eq "left" ? $bank_left + 6.0 : $bank_right - 12.0}]
    }
    column {
      set x [dict get $columns $side]
    }
  }
  lappend taps [list [join [concat clk_tap $group] _] $x $y $side $pins]
}

# TRUNK
# Each column's trunk is a chain of buffers TOP_CLOCK_TRUNK_PITCH apart, from the foot of the column
# up to its highest tap, and each tap hangs on the chain buffer nearest to it. The nets stay short,
# so their estimate holds once routed, and the latency balancer levels the taps along the chain.
set root_net [add_net clk_trunk_root_net]
add_buffer clk_trunk_root [microns $port_x] [expr {[microns $port_y] + 12.0}] $port_net $root_net
set pitch $::env(TOP_CLOCK_TRUNK_PITCH)
set chains [dict create]
dict for {side x} $columns {
  set highest ""
  foreach tap $taps {
    if {[lindex $tap 3] eq $side && ($highest eq "" || [lindex $tap 2] > $highest)} {
      set highest [lindex $tap 2]
    }
  }
  if {$highest eq ""} continue
  set input $root_net
  set y [expr {$banks_bottom - 12.0}]
  set index 0
  set nodes {}
  while {1} {
    set net [add_net clk_trunk_${side}_${index}_net]
    add_buffer clk_trunk_${side}_$index $x $y $input $net
    lappend nodes [list $y $net]
    if {$y >= $highest} break
    set input $net
    set y [expr {min($y + $pitch, $highest)}]
    incr index
  }
  dict set chains $side $nodes
  utl::info FLW 981 [format "clk trunk %s: %d buffers up to %.1f um" $side [llength $nodes] $highest]
}

foreach tap $taps {
  lassign $tap name x y side pins
  set input $root_net
  if {$side ne "control"} {
    set best ""
    foreach node [dict get $chains $side] {
      set reach [expr {abs([lindex $node 0] - $y)}]
      if {$best eq "" || $reach < $best} {
        set best $reach
        set input [lindex $node 1]
      }
    }
  }
  set net [add_net ${name}_net]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  add_buffer $name $x $y $input $net
  utl::info FLW 980 [format "%-24s %4d sinks, tap at %.1f %.1f" $name [llength $pins] $x $y]
}
detailed_placement

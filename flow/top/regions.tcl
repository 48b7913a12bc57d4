# CLOCKED LOGIC BY REGION
# The banks block Metal1 to Metal4, so a clock or data net whose pins stand on both sides of a
# bank is routed round it while every estimate draws it straight across. After global placement
# each unit's registers are moved into the region that its pins face: a pair's registers into the
# strip between its banks, a lane's crossbar and reference registers into the column beside that
# lane's spine pins, the reference select into the strip at the spine's centre, the window port
# into the lowest strip, the result unit and register port below the banks, and the core control
# and sequencer up the left column beside the lowest pair. Each clock gate then stands at the centroid of
# its registers. The global placer cannot hold thousands of small cells in place (it diverged with
# the registers fixed, both in a full and in an incremental run), so the logic is left where the
# placer put it and the detailed placer legalizes the moved cells.
set block [ord::get_db_block]
set bank_master $::env(TOP_BANK_MASTER)

proc microns {value} { return [ord::dbu_to_microns $value] }

# Pair bank boxes, lower and upper
set pairs [dict create]
set strips [dict create]
set banks_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  regexp {g_pair\W*(\d+)\W.*g_bank\W*(\d+)} [$inst getName] -> pair side
  set box [$inst getBBox]
  dict set pairs $pair $side [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {$banks_bottom eq "" || [microns [$box yMin]] < $banks_bottom} {
    set banks_bottom [microns [$box yMin]]
  }
}
lassign [dict get $pairs 0 0] bank_left - bank_right -
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set lane_width [microns [[[ord::get_db] findMaster mda_lane] getWidth]]
set spine_left [expr {$::env(TOP_EDGE_X) + $lane_width}]
set spine_right [expr {[microns [[$block getDieArea] xMax]] - $::env(TOP_EDGE_X) - $lane_width}]
set row_height 3.78

# Regions as {pattern box}, first match wins
set regions {}
dict for {pair sides} $pairs {
  set low [lindex [dict get $sides 0] 3]
  set high [lindex [dict get $sides 1] 1]
  set strip [list $bank_left [expr {$low + $row_height}] $bank_right $high]
  dict set strips $pair $strip
  lappend regions "u_bank_array.g_pair\\\[$pair\\\].*" [list $strip]
}
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match s_bin_* $name] || [$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [microns $y]
  }
  set pins [lsort -real $pins]
  set low [expr {[lindex $pins 0] - 20.0}]
  set high [expr {[lindex $pins end] + 20.0}]
  if {[microns [[$inst getBBox] xMin]] < $bank_left} {
    set column [list $spine_left $bank_left]
  } else {
    set column [list $bank_right $spine_right]
  }
  set box [list [list [lindex $column 0] $low [lindex $column 1] $high]]
  lappend regions "u_bank_array.g_lane\\\[$lane\\\].*" $box
  lappend regions "u_ref_broadcast.g_capture\\\[$lane\\\].*" $box
  lappend regions "u_ref_broadcast.g_distribution\\\[$lane\\\].*" $box
}
# The control modules need about 240,000 um2 with their logic, as much as the rows below the banks
# hold, so the core control and sequencer go up the column beside the lowest pair on the left. The
# register port stays below the banks, since some 350 settings bits pass between it and the core
# control: placed up the right-hand column it filled the lowest strip with them. Each group keeps
# to one rectangle, so that no tree built on its registers' centroid lands on a bank.
set lowest_top [lindex [dict get $pairs 0 1] 3]
set control_bottom [list [list $spine_left $core_bottom $spine_right [expr {$banks_bottom - $row_height}]]]
set control_left [list [list $spine_left $banks_bottom $bank_left $lowest_top]]
foreach unit {u_result_unit u_axi_regs u_axi_reset u_core_reset u_core_ready u_register_ready} {
  lappend regions "$unit.*" $control_bottom
}
foreach unit {u_core_ctrl u_sequencer} {
  lappend regions "$unit.*" $control_left
}
set middle [expr {[dict size $pairs] / 2}]
lappend regions "u_ref_broadcast.*" [list [dict get $strips [expr {$middle - 1}]]]
lappend regions "u_bank_array.acc*" [list [dict get $strips 0]]
lappend regions "u_bank_array.stage*" [list [dict get $strips 0]]

proc region_of {name regions} {
  set name [string map [list "\\" ""] $name]
  foreach {pattern box} $regions {
    if {[string match $pattern $name]} { return $box }
  }
  return ""
}

# A register outside its region goes to the nearest box, at a spread position within a band along
# the box's edge in each direction that it had to move, so that moved registers do not pile up on
# the edge. A clock gate goes to the nearest point.
proc move_into {inst boxes {spread_out 1}} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set best ""
  foreach box $boxes {
    lassign $box left bottom right top
    set near_x [expr {min(max($x, $left), $right - $width)}]
    set near_y [expr {min(max($y, $bottom), $top - $height)}]
    set step [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $step < $best} {
      set best $step
      set chosen [list $box $near_x $near_y]
    }
  }
  lassign $chosen box new_x new_y
  lassign $box left bottom right top
  set band $::env(TOP_REGION_BAND)
  if {$spread_out && $new_x != $x} {
    set depth [expr {min($band, $right - $width - $left)}]
    set inset [expr {[spread] * $depth}]
    set new_x [expr {$new_x == $left ? $left + $inset : $new_x - $inset}]
  }
  if {$spread_out && $new_y != $y} {
    set depth [expr {min($band, $top - $height - $bottom)}]
    set inset [expr {[spread] * $depth}]
    set new_y [expr {$new_y == $bottom ? $bottom + $inset : $new_y - $inset}]
  }
  $inst setLocation [ord::microns_to_dbu $new_x] [ord::microns_to_dbu $new_y]
  return $best
}

# Repeatable spread positions from a linear congruential sequence
set ::region_seed 1
proc spread {} {
  set ::region_seed [expr {($::region_seed * 1103515245 + 12345) % 2147483648}]
  return [expr {$::region_seed / 2147483648.0}]
}

# REGISTERS
set held {}
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set boxes [region_of [$inst getName] $regions]
  if {$boxes eq ""} continue
  set step [move_into $inst $boxes]
  if {$step > 0} {
    incr moved
    set distance [expr {$distance + $step}]
  }
  lappend held $inst
}
utl::info FLW 970 [format "%d registers held in their regions, %d moved, %.0f um in all" \
  [llength $held] $moved $distance]

# CLOCK GATES
# A gate goes to the centroid of its registers, kept inside the region that holds most of them.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set votes [dict create]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr count
    set boxes [region_of [[$pin getInst] getName] $regions]
    if {$boxes ne ""} { dict incr votes $boxes }
  }
  if {!$count} continue
  $inst setLocation [ord::microns_to_dbu [expr {$sum_x / $count}]] [ord::microns_to_dbu [expr {$sum_y / $count}]]
  set best ""
  dict for {box votes_for} $votes {
    if {$best eq "" || $votes_for > $best_votes} {
      set best $box
      set best_votes $votes_for
    }
  }
  if {$best ne "" && 2 * $best_votes > $count} {
    move_into $inst $best 0
  }
  lappend held $inst
  incr gates
}
utl::info FLW 971 "$gates clock gates at the centroids of their registers"

# LOGIC AFTER ITS REGISTERS
# Each pass moves every other standard cell halfway to the centroid of the pins that it shares a
# net with, on nets of at most 16 pins, so that the logic between moved registers follows them.
# The detailed placer then legalizes the result.
set passes $::env(TOP_REGION_RELAX_PASSES)
set held_names [dict create]
foreach inst $held { dict set held_names [$inst getName] 1 }
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![string match CORE* [[$inst getMaster] getType]]} continue
  if {[dict exists $held_names [$inst getName]]} continue
  lappend movable $inst
}
for {set pass 0} {$pass < $passes} {incr pass} {
  set targets {}
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [$net getITerms]
      if {[llength $others] > 16} continue
      foreach other $others {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      lassign [$inst getLocation] x y
      lappend targets $inst [expr {round(($x + $sum_x / $count) / 2)}] [expr {round(($y + $sum_y / $count) / 2)}]
    }
  }
  foreach {inst x y} $targets { $inst setLocation $x $y }
}
utl::info FLW 973 "[llength $movable] cells moved after their registers in $passes passes"

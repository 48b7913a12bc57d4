# CORE RESET TREE
# The core reset's paths through the clear pins into the register domain are timed, so its net
# needs a tree. The fanout repair strings size-1 buffers into chains, fifteen deep on the placed
# top (6.6 ns at slow), which no later repair undoes. The chains go, and the clear pins are split
# at the median of their wider side until each group has at most eight, each group gets a buffer
# at its centre, and so on up to the net that the reset's test mux drives.
# A buffer and its output net take different names: sign-off's parasitics check reads a net that
# shares its name with an instance as having no parasitics.
set block [ord::get_db_block]

proc reset_tree_is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc reset_tree_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

# ROOT
# The lanes take the core reset on rst_n, so the root is found above lane 0's pin.
set lane [$block findInst u_lane0]
if {$lane eq "NULL"} { utl::error FLW 954 "no lane u_lane0 for the reset tree" }
set net [[$lane findITerm rst_n] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { utl::error FLW 955 "the core reset net [$net getName] has no driver" }
  set inst [$driver getInst]
  if {![reset_tree_is_buffer $inst]} break
  set net [[$inst findITerm A] getNet]
}
set root $net

# SINKS
set sinks {}
set buffers {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[reset_tree_is_buffer $inst]} {
      lappend buffers $inst
      lappend pending [[reset_tree_output $inst] getNet]
    } else {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $pin $x $y]
    }
  }
}
foreach sink $sinks { [lindex $sink 0] disconnect }
foreach inst $buffers {
  set net [[reset_tree_output $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# GROUPS
proc reset_tree_groups {items} {
  if {[llength $items] <= 8} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [reset_tree_groups [lrange $sorted $half end]]]
}

# TREE
set masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set items $sinks
set level 0
set count 0
while {[llength $items] > 8} {
  set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, 2)}]]]
  set parents {}
  foreach group [reset_tree_groups $items] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master reset_tree_${level}_$count]
    set net [odb::dbNet_create $block reset_tree_net_${level}_$count]
    incr count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach item $group { [lindex $item 0] connect $net }
    lappend parents [list [$buffer findITerm A] $x $y]
  }
  set items $parents
  incr level
}
foreach item $items { [lindex $item 0] connect $root }
global_connect
utl::info FLW 956 "core reset tree: [llength $sinks] sinks, [llength $buffers] buffers replaced by $count in $level levels"
detailed_placement

# SCAN CHAINS
# Chains are stitched by location once the cells are placed. Each chain owns a band of the
# block along its pin edge: it leaves its scan_in pin, runs away from the edge through one half
# of the band and comes back through the other half to its scan_out pin.
set block [ord::get_db_block]
set die [$block getDieArea]

proc scan_ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found [list [$bterm getName] $bterm] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
}

set inputs [scan_ports $block scan_in*]
set outputs [scan_ports $block scan_out*]
set chains $::env(SCAN_CHAINS)
if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
  utl::error FLW 941 "$chains chains need as many scan_in and scan_out ports, found [llength $inputs] and [llength $outputs]"
}

# The pin edge sets the axes: along it the chains lie side by side, across it they run out and back.
lassign [pin_center [lindex $inputs 0]] pin_x pin_y
set edges [list \
  [expr {$pin_x - [$die xMin]}] left [expr {[$die xMax] - $pin_x}] right \
  [expr {$pin_y - [$die yMin]}] bottom [expr {[$die yMax] - $pin_y}] top]
set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
switch $edge {
  left   { set along 1; set depth {$x - [$die xMin]} }
  right  { set along 1; set depth {[$die xMax] - $x} }
  bottom { set along 0; set depth {$y - [$die yMin]} }
  top    { set along 0; set depth {[$die yMax] - $y} }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list [lindex [list $x $y] $along] [expr $depth] $inst]
}
set flops [lsort -integer -index 0 $flops]
set order [lsort -integer -indices [lmap port $inputs {lindex [pin_center $port] $along}]]

set total [llength $flops]
set first 0
for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $order $band]
  set last [expr {($band + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]
  set first [expr {$last + 1}]
  set half [expr {[llength $members] / 2}]
  set path [concat \
    [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
  set path [lmap entry $path {lindex $entry 2}]

  # A chain never ends on a synchronizer's first stage.
  if {[string match $::env(SCAN_NO_TAIL) [[lindex $path end] getName]]} {
    set path [concat [lrange $path 0 end-2] [lindex $path end] [lindex $path end-1]]
  }

  # head: the scan_in net, or the output of the port buffer on it
  set bterm [lindex $inputs $chain]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      set net [[output_net $buffer] getNet]
    }
  }

  set index 0
  foreach inst $path {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $q connect $net
    }
    incr index
  }

  # tail: the input of the port buffer in front of the scan_out port. A port that the RTL tied
  # low has no buffer yet, and gets one here, because the last flop also drives logic.
  set bterm [lindex $outputs $chain]
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
  }
  if {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set pin [$driver findITerm A]
    set constant [$pin getNet]
    $pin disconnect
    $pin connect $net
  } else {
    set constant $port_net
    $bterm disconnect
    lassign $::env(SCAN_OUT_BUFFER) buffer_cell buffer_in buffer_out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer$chain"]
    lassign [pin_center $bterm] x y
    $buffer setLocation [expr {min(max($x, [$die xMin]), [$die xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {min(max($y, [$die yMin]), [$die yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $buffer_in] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port$chain"]
    [$buffer findITerm $buffer_out] connect $port_net
    $bterm connect $port_net
  }

  # The constant that drove the port before goes, with its tie cell.
  if {$constant ne "NULL"} {
    foreach pin [$constant getITerms] {
      if {[$pin isOutputSignal] && [llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    if {![llength [$constant getITerms]] && ![llength [$constant getBTerms]]} {
      odb::dbNet_destroy $constant
    }
  }
  utl::info FLW 942 "Chain $chain: [llength $path] flops, [[lindex $inputs $chain] getName] to [$bterm getName]"
}

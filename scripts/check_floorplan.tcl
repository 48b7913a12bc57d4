set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc load {name} {
  set path $::env(RESULTS_DIR)/$name
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set ::tech [$db getTech]
  return [[$db getChip] getBlock]
}

foreach name {OUTLINE_UTILIZATION UTILIZATION_TOLERANCE MACRO_PLACE_HALO SCAN_CHAINS MAX_ROUTING_LAYER MIN_ROUTING_LAYER LIMITS_FILE} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is missing"
    exit 1
  }
}

# ROUTING LAYERS
# The specification's layers stand in the locked limits file.
if {[catch {open $::env(LIMITS_FILE)} channel]} {
  puts "FAIL: cannot read $::env(LIMITS_FILE)"
  exit 1
}
set limits [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(\S+)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $limits -> supply_layer]} {
  puts "FAIL: no routing layers in $::env(LIMITS_FILE)"
  exit 1
}
if {$::env(MAX_ROUTING_LAYER) eq $top_layer} {
  pass "signal routing ends on $top_layer"
} else {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer is $top_layer"
}

# UTILIZATION
# Instance area of cells and macros over the core, on the floorplan's netlist.
set block [load 2_floorplan.odb]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set utilization [expr {100.0 * $instance_area / $core_area}]
set target $::env(OUTLINE_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
set text [format "utilization %.2f%% (%.0f um2 over %.0f um2), target %s +/- %s" $utilization $instance_area $core_area $target $tolerance]
if {abs($utilization - $target) <= $tolerance} { pass $text } else { fail $text }

# The placed database is checked from here on.
set block [load 3_place.odb]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# MACROS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 3} {
  fail "expected 3 SRAMs, found [llength $macros]"
}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  set name [$inst getName]

  # along the core's top edge
  if {[$box yMax] == [$core yMax]} {
    pass "$name stands on the core's top edge"
  } else {
    fail "$name top at [microns $block [$box yMax]] um, core top at [microns $block [$core yMax]] um"
  }

  # pins face the logic band below
  set sum 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    lassign [$pin getAvgXY] found x y
    set sum [expr {$sum + $y}]
    incr count
  }
  set pin_y [expr {$sum / $count}]
  if {$pin_y - [$box yMin] < 0.05 * ([$box yMax] - [$box yMin])} {
    pass "$name ([$inst getOrient]) has its pins on its bottom edge"
  } else {
    fail "$name ([$inst getOrient]) has its pins [microns $block [expr {$pin_y - [$box yMin]}]] um above its bottom edge"
  }

  # keep-out: no row and no cell within the halo
  set keep_out [list [expr {[$box xMin] - $halo_x * [$block getDbUnitsPerMicron]}] \
                     [expr {[$box yMin] - $halo_y * [$block getDbUnitsPerMicron]}] \
                     [expr {[$box xMax] + $halo_x * [$block getDbUnitsPerMicron]}] [$box yMax]]
  lassign $keep_out left bottom right top
  set intruders {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set area [$other getBBox]
    if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
      lappend intruders [$other getName]
    }
  }
  if {[llength $intruders]} {
    fail "$name keep-out ($halo_x um aside, $halo_y um below) holds [llength $intruders]: [lrange $intruders 0 4]"
  } else {
    pass "$name keep-out of $halo_x um aside and $halo_y um below is empty"
  }
}

# data-flow order from the outer edge
set order [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {$inst getName}]
set expected 1
foreach name $order pattern $::env(SRAM_ORDER) {
  if {![string match $pattern $name]} { set expected 0 }
}
if {$expected} { pass "SRAM order from the outer edge: $order" } else { fail "SRAM order $order, expected $::env(SRAM_ORDER)" }

# PINS
# The stream on the outer (left) edge, everything else on the inner (right) edge, with clk
# and rst_n lowest there, at the corner nearest the die centre.
set sides {}
set inner_lowest {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} { fail "supply pin $name on $layer, not $supply_layer" }
      } elseif {$level > $top_level} {
        fail "pin $name on $layer, above $top_layer"
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side left
  } elseif {[$box xMax] == [$die xMax]} {
    set side right
  } else {
    set side other
  }
  set wanted [expr {[string match s_bin_* $name] ? "left" : "right"}]
  if {$side ne $wanted} {
    fail "pin $name on the $side edge, wanted $wanted"
  }
  dict incr sides $side
  if {$side eq "right"} { lappend inner_lowest [list [$box yMin] $name] }
}
pass "pins by edge: $sides"
set lowest [lmap entry [lrange [lsort -integer -index 0 $inner_lowest] 0 1] {lindex $entry 1}]
if {[lsort $lowest] eq {clk rst_n}} {
  pass "clk and rst_n are the lowest pins of the inner edge"
} else {
  fail "the lowest pins of the inner edge are $lowest, not clk and rst_n"
}

# SCAN CHAINS
# Each chain is traced from its scan_in pin through scan data and Q pins, across buffers, to
# its scan_out pin.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
# The next link of a chain: the scan data pin or scan_out port found from a net, through any
# buffers that repair put on the way.
proc next_link {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port $port] }
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend found [list flop [$pin getInst]]
      } elseif {[is_buffer [$pin getInst]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set tail ""
  set ends ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set links [next_link $net]
    if {[llength $links] != 1} break
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      set ends [$object getName]
      break
    }
    incr length
    dict incr chained [$object getName]
    set tail [$object getName]
    set net [[$object findITerm Q] getNet]
  }
  if {$ends eq ""} {
    fail "chain from [$bterm getName] reaches no scan_out pin after $length flops"
  } elseif {[string match $::env(SCAN_NO_TAIL) $tail]} {
    fail "chain [$bterm getName] to $ends ends on $tail, a synchronizer's first stage"
  } else {
    lappend lengths $length
  }
}
set twice [llength [dict keys [dict filter $chained script {name count} {expr {$count > 1}}]]]
if {[llength $lengths] != $::env(SCAN_CHAINS)} {
  fail "[llength $lengths] complete chains, wanted $::env(SCAN_CHAINS)"
} elseif {[dict size $chained] != $scan_flops || $twice} {
  fail "chains hold [dict size $chained] of $scan_flops scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one"
} else {
  pass "$::env(SCAN_CHAINS) chains of $lengths flops hold all $scan_flops scan flops"
}

if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL: [llength $failures] findings"
  exit 1
}
puts "CHECK FLOORPLAN PASS"

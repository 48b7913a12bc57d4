set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# A missing file or setting ends the check at once.
proc give_up {message} {
  puts "FAIL: $message"
  puts "CHECK FLOORPLAN FAIL: incomplete"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path} channel]} { give_up "cannot read $path" }
  set text [read $channel]
  close $channel
  return $text
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

proc overlap_area {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  set width [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
  set height [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {double($width) * $height}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach name {RESULTS_DIR LIMITS_FILE LANE_LEF DIE_AREA CORE_AREA TOP_EDGE_X TOP_EDGE_Y TOP_SPINE_WIDTH
              TOP_CHANNEL_HEIGHT TOP_BANK_STRIP TOP_BANK_PIN_BAND TOP_PAIR_GAP MAX_ROUTING_LAYER
              TOP_SCAN_CHAINS SCAN_NO_TAIL PLACE_DENSITY} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "setting $name is missing"
  }
}

# ROUTING LAYERS
# The specification's layers stand in the locked limits file.
set limits [read_file $::env(LIMITS_FILE)]
if {![regexp -line {^top_layer\s*=\s*"(\S+)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $limits -> supply_layer]} {
  give_up "no routing layers in $::env(LIMITS_FILE)"
}
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer $top_layer"

set database $::env(RESULTS_DIR)/3_place.odb
if {![file readable $database]} { give_up "cannot read $database" }
if {[catch {read_db $database} message]} { give_up "cannot read $database: $message" }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer [list $top_layer $supply_layer $::env(MAX_ROUTING_LAYER)] {
  if {[$tech findLayer $layer] eq "NULL"} { give_up "no layer $layer in the technology" }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# OUTLINE
# Die from the lane LEF's size: two lanes, two edge strips and the spine wide, two lanes, two
# edge strips and the channel tall.
if {![regexp {MACRO\s+mda_lane\M.*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read_file $::env(LANE_LEF)] \
        -> lane_width lane_height]} {
  give_up "no size of mda_lane in $::env(LANE_LEF)"
}
set edge_x $::env(TOP_EDGE_X)
set edge_y $::env(TOP_EDGE_Y)
set spine $::env(TOP_SPINE_WIDTH)
set channel $::env(TOP_CHANNEL_HEIGHT)
set die_width [expr {2 * ($edge_x + $lane_width) + $spine}]
set die_height [expr {2 * ($edge_y + $lane_height) + $channel}]
set die [$block getDieArea]
check {[corners $die] eq [list 0 0 [dbu $die_width] [dbu $die_height]]} [format \
  "die %.2f x %.2f um, derived %.2f x %.2f um from lanes of %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] $die_width $die_height $lane_width $lane_height]
check {[lmap value $::env(DIE_AREA) {dbu $value}] eq [corners $die]} "DIE_AREA setting $::env(DIE_AREA)"

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
check {[lmap value $::env(CORE_AREA) {dbu $value}] eq [corners $core]} [format \
  "core %.2f %.2f %.2f %.2f um, setting CORE_AREA %s" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $::env(CORE_AREA)]
check {[$core dx] % $site_width == 0 && [$core dy] % $row_height == 0} [format \
  "core %.2f sites wide and %.2f rows tall" \
  [expr {double([$core dx]) / $site_width}] [expr {double([$core dy]) / $row_height}]]

# LANES
set lane_master [[ord::get_db] findMaster mda_lane]
if {$lane_master eq "NULL"} { give_up "no mda_lane master in $database" }
check {[$lane_master getWidth] == [dbu $lane_width] && [$lane_master getHeight] == [dbu $lane_height]} \
  [format "mda_lane master %.2f x %.2f um as in the LEF" [um [$lane_master getWidth]] [um [$lane_master getHeight]]]

set left [dbu $edge_x]
set right [expr {[$die xMax] - [dbu $edge_x] - [dbu $lane_width]}]
set lower [dbu $edge_y]
set upper [expr {[$die yMax] - [dbu $edge_y] - [dbu $lane_height]}]
set lanes {}
foreach {name column row orientation} {
  u_lane0 left upper R0
  u_lane1 left lower MX
  u_lane2 right upper MY
  u_lane3 right lower R180
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $lane_master} {
    fail "no lane $name"
    continue
  }
  dict set lanes $name [corners [$inst getBBox]]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set status [$inst getPlacementStatus]
  set on_grid [expr {($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0}]
  check {[$inst getOrient] eq $orientation && $status in {FIRM LOCKED} && $x == [set $column] &&
         $y == [set $row] && $on_grid} [format \
    "$name %s %s at (%.2f, %.2f) um, wanted $column $row $orientation on the row grid" \
    [$inst getOrient] $status [um $x] [um $y]]
}
if {[dict size $lanes] != 4} { give_up "lanes missing" }

lassign [dict get $lanes u_lane0] lane0_left lane0_bottom lane0_right lane0_top
lassign [dict get $lanes u_lane1] lane1_left lane1_bottom lane1_right lane1_top
lassign [dict get $lanes u_lane2] lane2_left lane2_bottom lane2_right lane2_top
lassign [dict get $lanes u_lane3] lane3_left lane3_bottom lane3_right lane3_top
set mirror_x [expr {[$die xMin] + [$die xMax]}]
check {$lane0_left + $lane2_right == $mirror_x && $lane1_left + $lane3_right == $mirror_x &&
       $lane0_bottom == $lane2_bottom && $lane1_bottom == $lane3_bottom &&
       $lane0_right + $lane2_left == $mirror_x} \
  "lanes 0 and 2, 1 and 3 mirrored about the spine's centre line at [format %.2f [um [expr {$mirror_x / 2.0}]]] um"

set spine_width [um [expr {$lane2_left - $lane0_right}]]
check {[dbu $spine_width] == [dbu $spine] && $lane3_left - $lane1_right == $lane2_left - $lane0_right} \
  [format "spine %.2f um wide, setting %s" $spine_width $spine]

# The specification's limit on plain channels between lanes.
set channel_left [um [expr {$lane0_bottom - $lane1_top}]]
set channel_right [um [expr {$lane2_bottom - $lane3_top}]]
check {$channel_left <= 60.0 && $channel_right <= 60.0 && [dbu $channel_left] == [dbu $channel]} [format \
  "channel between upper and lower lanes %.2f um left, %.2f um right, setting %s, limit 60 um" \
  $channel_left $channel_right $channel]

# BANKS
# Pair p stacks bank 2p + 1 (R0) over bank 2p (MX), pins facing the strip between them.
set spine_box [list $lane0_right [$core yMin] $lane2_left [$core yMax]]
set banks {}
set labels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  if {![regexp {g_pair\W*(\d+)\W.*g_bank\W*(\d+)} [$inst getName] -> pair side]} {
    fail "bank [$inst getName] has no pair and side in its name"
    continue
  }
  dict set banks [expr {2 * $pair + $side}] $inst
  dict set labels $inst "bank [expr {2 * $pair + $side}]"
}
check {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}} "banks [lsort -integer [dict keys $banks]]"

proc pin_height {inst} {
  set sum 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    lassign [$pin getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $y}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$count ? ($sum / $count - [$box yMin]) / double([$box getDY]) : -1}]
}

set row_halo [expr {6 * $site_width}]
set band [dbu $::env(TOP_BANK_PIN_BAND)]
set bands {}
set pair_tops {}
set pair_bottoms {}
for {set pair 0} {$pair < 4} {incr pair} {
  if {![dict exists $banks [expr {2 * $pair}]] || ![dict exists $banks [expr {2 * $pair + 1}]]} continue
  set upper_bank [dict get $banks [expr {2 * $pair + 1}]]
  set lower_bank [dict get $banks [expr {2 * $pair}]]
  set upper_box [$upper_bank getBBox]
  set lower_box [$lower_bank getBBox]
  set strip [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  set upper_pins [pin_height $upper_bank]
  set lower_pins [pin_height $lower_bank]
  check {[$upper_bank getOrient] eq "R0" && [$lower_bank getOrient] eq "MX" &&
         [$upper_box xMin] == [$lower_box xMin] && [dbu $strip] == [dbu $::env(TOP_BANK_STRIP)] &&
         $upper_pins >= 0 && $upper_pins < 0.05 && $lower_pins > 0.95 &&
         [$upper_bank getPlacementStatus] in {FIRM LOCKED} && [$lower_bank getPlacementStatus] in {FIRM LOCKED}} \
    [format "pair $pair: bank %d %s %s over bank %d %s %s, strip %.2f um (setting %s), pins at %.2f and %.2f of their height" \
       [expr {2 * $pair + 1}] [$upper_bank getOrient] [$upper_bank getPlacementStatus] \
       [expr {2 * $pair}] [$lower_bank getOrient] [$lower_bank getPlacementStatus] \
       $strip $::env(TOP_BANK_STRIP) $upper_pins $lower_pins]
  lappend pair_tops [$upper_box yMax]
  lappend pair_bottoms [$lower_box yMin]
  lappend bands [list $upper_bank [$upper_box xMin] [expr {[$upper_box yMin] - $band}] [$upper_box xMax] [$upper_box yMin]]
  lappend bands [list $lower_bank [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [expr {[$lower_box yMax] + $band}]]
}
set gaps [lmap top [lrange $pair_tops 0 end-1] bottom [lrange $pair_bottoms 1 end] {um [expr {$bottom - $top}]}]
check {[llength $gaps] == 3 && [tcl::mathfunc::min {*}$gaps] >= $::env(TOP_PAIR_GAP)} \
  "pairs stand [join [lmap gap $gaps {format %.2f $gap}] {, }] um apart, setting $::env(TOP_PAIR_GAP)"

foreach name [dict keys $lanes] {
  dict set labels [$block findInst $name] $name
}
set macros [dict keys $labels]
set outside {}
set overlapping {}
dict for {index inst} $banks {
  lassign [corners [$inst getBBox]] bank_left bank_bottom bank_right bank_top
  lassign $spine_box spine_left spine_bottom spine_right spine_top
  if {$bank_left < $spine_left || $bank_right > $spine_right || $bank_bottom < $spine_bottom || $bank_top > $spine_top} {
    lappend outside $index
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [corners [$inst getBBox]] [corners [$other getBBox]]]} {
      lappend overlapping "$index/[dict get $labels $other]"
    }
  }
}
check {![llength $outside]} "banks inside the spine[expr {[llength $outside] ? ", not $outside" : ""}]"
check {![llength $overlapping]} "no bank overlaps a lane or bank[expr {[llength $overlapping] ? ": $overlapping" : ""}]"

# KEEP-OUTS
# Rows stop 6 sites short of either side of every lane and bank, cells stay out of the hard
# blockages, and each bank's pin band holds no more than its partial blockage allows.
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { lappend cells $inst }
}
foreach inst $macros {
  lassign [corners [$inst getBBox]] macro_left macro_bottom macro_right macro_top
  set keep_out [list [expr {$macro_left - $row_halo}] $macro_bottom [expr {$macro_right + $row_halo}] $macro_top]
  set intruders {}
  foreach row [$block getRows] {
    if {[overlaps $keep_out [corners [$row getBBox]]]} { lappend intruders "row [$row getName]" }
  }
  foreach cell $cells {
    if {[overlaps $keep_out [corners [$cell getBBox]]]} { lappend intruders [$cell getName] }
  }
  check {![llength $intruders]} [format "keep-out of %s (%.2f um aside) holds %d rows or cells %s" \
    [dict get $labels $inst] [um $row_halo] [llength $intruders] [lrange $intruders 0 2]]
}

set hard {}
set partial {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend hard [corners [$blockage getBBox]]
  } else {
    lappend partial [list [corners [$blockage getBBox]] [$blockage getMaxDensity]]
  }
}
set blocked {}
foreach cell $cells {
  foreach area $hard {
    if {[overlaps $area [corners [$cell getBBox]]]} { lappend blocked [$cell getName] }
  }
}
check {[llength $hard] && ![llength $blocked]} \
  "[llength $hard] hard blockages outside the spine hold [llength $blocked] cells [lrange $blocked 0 2]"

foreach entry $bands {
  set inst [lindex $entry 0]
  set area [lrange $entry 1 4]
  set limit ""
  foreach blockage $partial {
    if {[lindex $blockage 0] eq $area} { set limit [lindex $blockage 1] }
  }
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [overlap_area $area [corners [$cell getBBox]]]}]
  }
  lassign $area band_left band_bottom band_right band_top
  set density [expr {100.0 * $used / (double($band_right - $band_left) * ($band_top - $band_bottom))}]
  if {$limit eq ""} {
    fail "pin band of [dict get $labels $inst] ($::env(TOP_BANK_PIN_BAND) um) has no partial blockage"
  } else {
    check {$density <= $limit} [format "pin band of %s (%s um) %.1f%% full, blockage limit %.0f%%" \
      [dict get $labels $inst] $::env(TOP_BANK_PIN_BAND) $density $limit]
  }
}

# PINS
proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  return inside
}

set sides {}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin $pins {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    check {[llength $pins] && [join $layers] eq $supply_layer} "supply pins of $name on [join $layers], wanted $supply_layer"
    continue
  }
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[regexp {^s_bin([0-3])_} $name -> lane]} {
    set wanted [expr {$lane < 2 ? "left" : "right"}]
  } else {
    set wanted bottom
  }
  set side [edge_of [[lindex $pins 0] getBBox] $die]
  dict incr sides $side
  if {$side ne $wanted} { lappend misplaced "$name on $side, wanted $wanted" }
}
check {![llength $misplaced]} "signal pins by edge: $sides[expr {[llength $misplaced] ? ", misplaced [llength $misplaced]: [lrange $misplaced 0 4]" : ""}]"
check {![llength $high_pins]} "no signal pin above $top_layer[expr {[llength $high_pins] ? ": [lrange $high_pins 0 4]" : ""}]"

# SCAN CHAINS
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Every load reached from a net, through any buffers on the way: output ports as {port name},
# other input pins as {pin inst mterm}.
proc reach {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $inst [[$pin getMTerm] getName]]
      }
    }
  }
  return $found
}

# The clock port that reaches a flop, back through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The interface note numbers the chains: four a lane from bit 0, then the top's clk and axi_clk
# chains.
set lane_chains 0
foreach mterm [$lane_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} { incr lane_chains }
}
set top_chains [dict create {*}$::env(TOP_SCAN_CHAINS)]
set first_top [expr {4 * $lane_chains}]
check {$lane_chains == 4 && $::env(TOP_SCAN_CHAINS) eq "16 clk 17 clk 18 clk 19 clk 20 axi_clk"} \
  "$lane_chains chains a lane, top chains $::env(TOP_SCAN_CHAINS)"
set bits 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr bits }
}
check {$bits == $first_top + [dict size $top_chains]} "$bits scan_in bits for [expr {4 * $lane_chains}] lane and [dict size $top_chains] top chains"

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops $inst [clock_port $inst] }
}

set chained {}
dict for {bit clock} $top_chains {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $bit has no scan_in port or net"
    continue
  }
  set net [$port getNet]
  set length 0
  set tail ""
  set ends ""
  set problem ""
  set clocks {}
  while {$length <= [dict size $scan_flops]} {
    set links {}
    foreach link [reach $net] {
      if {[lindex $link 0] eq "port" && [string match scan_out* [lindex $link 1]] ||
          [lindex $link 0] eq "pin" && [lindex $link 2] eq "SCD"} {
        lappend links $link
      }
    }
    if {[llength $links] != 1} {
      set problem "[llength $links] next links after $length flops"
      break
    }
    set link [lindex $links 0]
    if {[lindex $link 0] eq "port"} {
      set ends [lindex $link 1]
      break
    }
    set inst [lindex $link 1]
    incr length
    dict incr chained $inst
    dict incr clocks [expr {[dict exists $scan_flops $inst] ? [dict get $scan_flops $inst] : "none"}]
    set tail [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "Q of $tail unconnected"
      break
    }
  }
  if {$ends ne "scan_out\[$bit\]"} {
    fail "chain $bit from scan_in\[$bit\] ends at '$ends' after $length flops $problem"
  } elseif {[string match $::env(SCAN_NO_TAIL) $tail]} {
    fail "chain $bit ends on $tail, a synchronizer's first stage"
  } else {
    check {[dict keys $clocks] eq [list $clock]} "chain $bit: $length flops to $ends, clocks $clocks, wanted $clock"
  }
}
set twice [dict keys [dict filter $chained script {inst count} {expr {$count > 1}}]]
set missing {}
foreach inst [dict keys $scan_flops] {
  if {![dict exists $chained $inst]} { lappend missing [$inst getName] }
}
check {![llength $twice] && ![llength $missing]} \
  "top chains hold [dict size $chained] of [dict size $scan_flops] scan flops, [llength $twice] twice, [llength $missing] missing [lrange $missing 0 2]"

# Lane chains pass straight through the top, buffers allowed.
proc load_names {terminal} {
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} { return none }
  return [lmap link [reach [$terminal getNet]] {
    if {[lindex $link 0] eq "port"} { lindex $link 1 } else { string cat [[lindex $link 1] getName] / [lindex $link 2] }
  }]
}

for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_lane$lane]
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    set bit [expr {$lane_chains * $lane + $chain}]
    set into [load_names [$block findBTerm "scan_in\[$bit\]"]]
    set out [load_names [$inst findITerm "scan_out\[$chain\]"]]
    check {$into eq [list "u_lane$lane/scan_in\[$chain\]"] && $out eq [list "scan_out\[$bit\]"]} \
      "chain $bit: scan_in\[$bit\] reaches $into, u_lane$lane/scan_out\[$chain\] reaches $out"
  }
}

# SPINE UTILIZATION
# Instance area of cells and banks in the spine over its core area, and cell area over the
# spine less its banks, which must stay below the placer's density.
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} continue
  set area [overlap_area $spine_box [corners [$inst getBBox]]]
  if {[[$inst getMaster] isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $spine_box spine_left spine_bottom spine_right spine_top
set spine_area [expr {double($spine_right - $spine_left) * ($spine_top - $spine_bottom)}]
set utilization [expr {100.0 * ($cell_area + $bank_area) / $spine_area}]
set density [expr {100.0 * $cell_area / ($spine_area - $bank_area)}]
set square [expr {pow([$block getDbUnitsPerMicron], 2)}]
check {$density <= 100.0 * $::env(PLACE_DENSITY)} [format \
  "spine utilization %.1f%% (cells %.0f um2, banks %.0f um2, spine %.0f um2), cells %.1f%% of the area beside the banks, PLACE_DENSITY %s" \
  $utilization [expr {$cell_area / $square}] [expr {$bank_area / $square}] [expr {$spine_area / $square}] \
  $density $::env(PLACE_DENSITY)]

if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL: [llength $failures] findings"
  exit 1
}
puts "CHECK FLOORPLAN PASS"

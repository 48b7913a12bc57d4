# PAIR CELLS INTO THEIR STRIPS (trial, TOP_PAIR_PLACE = 1)
# After global placement each pair's cells (pair_labels.tcl) are placed again inside the strip
# between its banks by pair_place.py: a quadratic placement against the pins of every other cell,
# of the banks and of the ports where global placement left them, spread evenly over the strip in
# its order. With TOP_PAIR_REPLACE = 1 the top is then legalized and, with the pair cells held,
# global placement runs again for every other cell from where it stands.
# The placer's own fences (dbRegion) did not serve: with them global placement stopped at its
# iteration limit with an overflow of 0.72 and eight times the wire length, because each fence
# counted 460,000 um2 of fixed cells in its 95,000 um2. Spreading the cells by their global
# placement ranks alone left each pair's adder scattered over the strip's width (slack -1.29 ns at
# the tree's estimate).
source [file join [file dirname [info script]] pair_labels.tcl]
set work $::env(RESULTS_DIR)
set extract_path $work/pair_cells.txt
set place_path $work/pair_cells_placed.txt
set extract [open $extract_path w]
set row 3.78
# The cells spread over the strip between the banks alone, or with TOP_PAIR_SPREAD = spine over the
# whole spine's width at the strip's height, the columns beside the banks included.
set spine_left 0
set spine_right 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mda_lane"} continue
  set box [$inst getBBox]
  if {[$box xMax] < [lindex [lindex [dict get $strips 0] 0] 0]} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set spread $::env(TOP_PAIR_SPREAD)
set strip_boxes {}
if {$spread ni {strip spine}} { utl::error FLW 930 "TOP_PAIR_SPREAD is $spread, not strip or spine" }
foreach pair [lsort [dict keys $strips]] {
  lassign [dict get $strips $pair] lower upper
  if {[lindex $lower 1] > [lindex $upper 1]} { lassign [list $upper $lower] lower upper }
  if {$spread eq "spine"} {
    lassign [list $spine_left $spine_right] x0 x1
  } else {
    lassign [list [lindex $lower 0] [lindex $lower 2]] x0 x1
  }
  # The strip's first row, along the lower (mirrored) bank's pin edge, stays empty (detail_place.tcl).
  lappend strip_boxes [list $x0 [lindex $lower 3] $x1 [lindex $upper 1]]
  puts $extract [format "strip %s %.3f %.3f %.3f %.3f" $pair [ord::dbu_to_microns $x0] \
    [expr {[ord::dbu_to_microns [lindex $lower 3]] + $row}] [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns [lindex $upper 1]]]
}
proc pair_centre {box} {
  return [format "%.3f,%.3f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set index [dict create]
set count 0
dict for {name entry} $members {
  lassign $entry inst pair
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [split [pair_centre $box] ,] cx cy
  puts $extract [format "cell %s %s %.3f %.3f %s %s" $name $pair \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $cx $cy]
  dict set index $name $count
  incr count
}
set seen [dict create]
set net_count 0
dict for {name entry} $members {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set net_name [$net getName]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    set pins {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {[dict exists $index $other_name]} {
        lappend pins m:[dict get $index $other_name]
      } elseif {[[$other_inst getMaster] isBlock]} {
        lappend pins f:[pair_centre [$other getBBox]]
      } else {
        lappend pins f:[pair_centre [$other_inst getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins f:[pair_centre [$bterm getBBox]]
    }
    if {[llength $pins] > 64} continue
    puts $extract "net [join $pins]"
    incr net_count
  }
}
close $extract
utl::info FLW 923 "$count pair cells and $net_count of their nets written for their strips ($passes label passes)"
set log [exec $::env(PYTHON_EXE) $::env(TOP_DIR)/pair_place.py $extract_path $place_path 16]
foreach line [split $log \n] { utl::info FLW 924 $line }
set placed 0
set file [open $place_path]
while {[gets $file line] >= 0} {
  if {$line eq ""} continue
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name x y]} { utl::error FLW 927 "unparsed line in $place_path: $line" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 925 "pair cell $name not found" }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  incr placed
}
close $file
if {$placed != $count} { utl::error FLW 926 "$placed pair cells placed, expected $count" }
utl::info FLW 928 "$placed pair cells placed in their strips"

# With TOP_PAIR_REPLACE = 1 the other cells are placed again around the pairs: the whole top is
# legalized, the pair cells are held, and global placement starts from where the cells stand.
if {!$::env(TOP_PAIR_REPLACE)} { return }
detailed_placement
set pair_insts {}
dict for {name entry} $members {
  set inst [lindex $entry 0]
  $inst setPlacementStatus FIRM
  lappend pair_insts $inst
}
# With TOP_PAIR_KEEP_OUT = 1 the strips are blocked to the other cells while they are placed again.
set keep_out {}
if {$::env(TOP_PAIR_KEEP_OUT)} {
  foreach band $strip_boxes {
    lassign $band x0 y0 x1 y1
    lappend keep_out [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
}
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0
foreach blockage $keep_out { odb::dbBlockage_destroy $blockage }
foreach inst $pair_insts { $inst setPlacementStatus PLACED }
utl::info FLW 929 "[llength $pair_insts] pair cells held while the other cells were placed again"

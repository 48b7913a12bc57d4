# Where each bank pair's own cells stand: in the strip between its two banks, in another pair's
# strip, in the columns beside the banks at a strip's height, or elsewhere, and how much of each
# strip other logic fills. Pair membership is that of flow/top/pair_labels.tcl.
#   PAIR_REPORT_DB=<database.odb> openroad -no_init -exit scripts/pair_strips_report.tcl
if {![info exists ::env(PAIR_REPORT_DB)]} { error "PAIR_REPORT_DB names no database" }
read_db $::env(PAIR_REPORT_DB)
if {![info exists ::env(TOP_BANK_MASTER)]} { set ::env(TOP_BANK_MASTER) RM_IHPSG13_1P_256x64_c2_bm_bist }
source [file join [file dirname [info script]] .. flow top pair_labels.tcl]
if {[dict size $strips] != 4} { error "found [dict size $strips] bank pairs, expected 4" }

# Strip rows between the banks of each pair, and the spine between the lanes
set bands {}
foreach pair [lsort [dict keys $strips]] {
  lassign [dict get $strips $pair] lower upper
  if {[lindex $lower 1] > [lindex $upper 1]} { lassign [list $upper $lower] lower upper }
  lappend bands [list $pair [lindex $lower 3] [lindex $upper 1]]
  set bank_x0 [lindex $lower 0]
  set bank_x1 [lindex $lower 2]
}
proc pair_zone {x y} {
  global bands bank_x0 bank_x1
  foreach band $bands {
    lassign $band pair y0 y1
    if {$y >= $y0 && $y <= $y1} {
      return [expr {$x >= $bank_x0 && $x <= $bank_x1 ? "strip$pair" : "column$pair"}]
    }
  }
  return elsewhere
}
set count [dict create]
set other_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  set zone [pair_zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$inst getName]
  if {[dict exists $members $name]} {
    dict incr count "[lindex [dict get $members $name] 1],$zone"
  } elseif {[string match strip* $zone]} {
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set other_area $zone [expr {([dict exists $other_area $zone] ? [dict get $other_area $zone] : 0.0) + $area}]
  }
}
foreach band $bands {
  set pair [lindex $band 0]
  set total 0
  set line {}
  foreach zone {strip0 strip1 strip2 strip3 column0 column1 column2 column3 elsewhere} {
    set n [expr {[dict exists $count "$pair,$zone"] ? [dict get $count "$pair,$zone"] : 0}]
    incr total $n
    if {$n > 0} { lappend line "$zone $n" }
  }
  set own [expr {[dict exists $count "$pair,strip$pair"] ? [dict get $count "$pair,strip$pair"] : 0}]
  puts [format "pair %s: %d cells, %d in its own strip (%.0f%%); %s" $pair $total $own [expr {100.0 * $own / max($total, 1)}] [join $line ", "]]
}
foreach band $bands {
  set zone strip[lindex $band 0]
  puts [format "%s: %.0f um2 of cells of no pair" $zone [expr {[dict exists $other_area $zone] ? [dict get $other_area $zone] : 0.0}]]
}

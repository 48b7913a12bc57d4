set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

# Bus bits in index order, so that a bus keeps its order along the edge.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list [regsub {\[\d+\]$} $name {}] [expr {[info exists bit] ? $bit : -1}] $name]
      unset -nocomplain bit
    }
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $names]] {lindex $entry 2}]
}

# BIN STREAMS
# Every stream pin sits on the die edge level with the lane's own pin, so that the stream runs
# straight in on Metal3.
foreach {lane x} [list 0 0 1 0 2 $die_width 3 $die_width] {
  set inst [$block findInst u_lane$lane]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match s_bin_* $name]} continue
    set y [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
    place_pin -pin_name [regsub {^s_bin_} $name "s_bin${lane}_"] -layer Metal3 \
      -location [list $x $y] -pin_size {1.20 0.20} -force_to_die_boundary
  }
}

# BOTTOM EDGE
# The register port, interrupt, clocks, resets and test ports enter under the spine, ten Metal2
# tracks apart, in groups from left to right: lanes 0 and 1's chains, the AXI4-Lite write
# channels, clocks and resets, the test controls, the top's chains and the interrupt, the read
# channels, and lanes 2 and 3's chains. Clocks and resets come out near the middle.
set lane_width [ord::dbu_to_microns [[[ord::get_db] findMaster mda_lane] getWidth]]
set spine_left [expr {$::env(TOP_EDGE_X) + $lane_width}]
set spine_right [expr {$die_width - $::env(TOP_EDGE_X) - $lane_width}]
set pitch 4.80
set group_gap 24.00

set groups [list \
  [concat [lrange [ports_matching scan_in*] 0 7] [lrange [ports_matching scan_out*] 0 7]] \
  [concat [ports_matching s_axi_aw*] [ports_matching s_axi_w*] [ports_matching s_axi_b*]] \
  {clk axi_clk rst_n axi_rst_n} \
  [concat {scan_en test_mode} [lrange [ports_matching scan_in*] 16 20] \
     [lrange [ports_matching scan_out*] 16 20] irq] \
  [concat [ports_matching s_axi_ar*] [ports_matching s_axi_r*]] \
  [concat [lrange [ports_matching scan_in*] 8 15] [lrange [ports_matching scan_out*] 8 15]]]

set count 0
foreach group $groups { incr count [llength $group] }
set span [expr {($count - [llength $groups]) * $pitch + ([llength $groups] - 1) * $group_gap}]
set start [expr {0.48 * round(($spine_left + $spine_right - $span) / 2 / 0.48)}]
if {$start < $spine_left} {
  error "bottom pins need [format %.1f $span] um, more than the spine"
}

set x $start
foreach group $groups {
  foreach name $group {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.20 1.20} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $group_gap}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

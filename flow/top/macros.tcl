set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set site_width 0.48

# LANES
# Lane L is u_laneL. The upper left copy is drawn as the lane itself, and the others mirror it
# about the spine and the channel, so every lane has its stream edge at the die edge and its
# other ports facing the spine.
set lane_master [[ord::get_db] findMaster mda_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set left $::env(TOP_EDGE_X)
set right [expr {$die_width - $::env(TOP_EDGE_X) - $lane_width}]
set lower $::env(TOP_EDGE_Y)
set upper [expr {$die_height - $::env(TOP_EDGE_Y) - $lane_height}]
set channel [expr {$upper - $lower - $lane_height}]
if {$channel > 60.0 + 1e-6} {
  error "channel between upper and lower lanes is [format %.2f $channel] um, over 60 um"
}
set lane_places {
  u_lane0 {left upper R0}
  u_lane1 {left lower MX}
  u_lane2 {right upper MY}
  u_lane3 {right lower R180}
}
foreach {name place} $lane_places {
  lassign $place column row orientation
  place_macro -macro_name $name -location [list [set $column] [set $row]] -orientation $orientation -exact
}
puts [format "lanes %.2f x %.2f um, channel %.2f um" $lane_width $lane_height $channel]

# PLAIN ROWS
# Outside the spine the rows stay plain, since the placer would fill them with the spine's
# overflow, far from its logic. Only a window of the outer edge strip beside each lane's stream
# pins is left open, for the stream ports' buffers.
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set spine_left [expr {$left + $lane_width}]
foreach {low high} [list $core_bottom $lower [expr {$lower + $lane_height}] $upper \
                      [expr {$upper + $lane_height}] $core_top] {
  create_blockage -region [list $core_left $low $spine_left $high]
  create_blockage -region [list $right $low $core_right $high]
}
set window_margin $::env(TOP_STREAM_WINDOW)
foreach {name place} $lane_places {
  set inst [$block findInst $name]
  set lane_box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match s_bin_* [[$iterm getMTerm] getName]]} {
      lappend pins [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
    }
  }
  set pins [lsort -real $pins]
  set window_low [expr {[lindex $pins 0] - $window_margin}]
  set window_high [expr {[lindex $pins end] + $window_margin}]
  if {[lindex $place 0] eq "left"} {
    lassign [list $core_left $left] strip_left strip_right
  } else {
    lassign [list [expr {$right + $lane_width}] $core_right] strip_left strip_right
  }
  create_blockage -region [list $strip_left [ord::dbu_to_microns [$lane_box yMin]] $strip_right $window_low]
  create_blockage -region [list $strip_left $window_high $strip_right [ord::dbu_to_microns [$lane_box yMax]]]
}

# BANKS
# The spine holds four face-to-face pairs, stacked down from the top of the core. In each pair the
# lower bank is mirrored so that both banks' pins face the strip between them, which holds that
# pair's request, read and sum registers. Strip edges fall on row boundaries. Below the last pair
# the spine is left to the result unit, the sequencer and the register port.
set spine_width [expr {$right - $spine_left}]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_left [expr {$spine_left + $site_width * round(($spine_width - $bank_width) / 2 / $site_width)}]
set bank_right [expr {$bank_left + $bank_width}]
set strip $::env(TOP_BANK_STRIP)
set pair_gap $::env(TOP_PAIR_GAP)

# Bank b is side b % 2 of pair b / 2 in the RTL's own hierarchy.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$bank_master getName]} continue
  if {![regexp {g_pair\W*(\d+)\W.*g_bank\W*(\d+)} [$inst getName] -> pair side]} {
    error "bank [$inst getName] has no pair and side in its name"
  }
  dict set banks [expr {2 * $pair + $side}] [$inst getName]
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] banks, expected 8"
}

set rows_below_strip [expr {floor(($core_top - $core_bottom - $bank_height) / $row_height)}]
set strip_top [expr {$core_bottom + $rows_below_strip * $row_height}]
set pin_band $::env(TOP_BANK_PIN_BAND)
foreach pair {3 2 1 0} {
  set strip_bottom [expr {$strip_top - $strip}]
  place_macro -macro_name [dict get $banks [expr {2 * $pair + 1}]] \
    -location [list $bank_left $strip_top] -orientation R0 -exact
  place_macro -macro_name [dict get $banks [expr {2 * $pair}]] \
    -location [list $bank_left [expr {$strip_bottom - $bank_height}]] -orientation MX -exact

  # The placer may fill only half of the band along each bank's pins, which keeps room for the
  # hold delay cells of the bank's inputs.
  create_blockage -region [list $bank_left [expr {$strip_top - $pin_band}] $bank_right $strip_top] \
    -max_density 50
  create_blockage -region [list $bank_left $strip_bottom $bank_right [expr {$strip_bottom + $pin_band}]] \
    -max_density 50

  set pairs_bottom [expr {$strip_bottom - $bank_height}]
  set strip_top [expr {$pairs_bottom - $pair_gap - $bank_height}]
  set strip_top [expr {$core_bottom + $row_height * floor(($strip_top - $core_bottom) / $row_height)}]

  # The rows between two pairs are reached only from the columns, so they stay empty. The tree's
  # legalizer otherwise moved a buffer from over a bank into them.
  if {$pair > 0} {
    create_blockage -region [list $bank_left [expr {$strip_top + $bank_height}] $bank_right $pairs_bottom]
  }
}
puts [format "spine %.2f um, banks from x %.2f, %.2f um of spine below the pairs" \
  $spine_width $bank_left [expr {$pairs_bottom - $core_bottom}]]

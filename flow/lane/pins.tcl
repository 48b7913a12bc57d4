# Pins of the lane, drawn as lane 0 (upper left). The stream enters on the outer (left) edge,
# every other port leaves on the inner (right) edge, and clk and rst_n sit at the inner edge's
# bottom end, the corner nearest the die centre. All signal pins are on Metal3, on its tracks.

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set die_right [expr {[$die xMax] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]

# The logic band ends below the SRAM row and its halo. The SRAMs are placed in the next step,
# so the band is found from their heights.
set sram_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight] / double($unit))}]
  }
}
set band_top [expr {[$core yMax] / double($unit) - $sram_height - [lindex $::env(MACRO_PLACE_HALO) 1]}]

proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins go onto Metal3 tracks, spread evenly from the lowest to the highest position.
proc place_column {names x low high} {
  set track 0.42
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set y [expr {round(($low + $index * $step) / $track) * $track}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.6 0.2} \
      -force_to_die_boundary
    incr index
  }
}

# OUTER EDGE
set stream [ports_matching $block {s_bin_tvalid s_bin_tlast s_bin_tdata*}]
set middle [expr {($core_bottom + $band_top) / 2}]
place_column $stream 0 [expr {$middle - 40}] [expr {$middle + 40}]

# INNER EDGE
place_column [ports_matching $block {clk rst_n}] $die_right [expr {$core_bottom + 4}] [expr {$core_bottom + 8}]
set inner [ports_matching $block {
  ref_in_valid ref_in_data* ref_out_valid ref_out_data*
  ctl_* upd_valid upd_first upd_bin* upd_data*
  asp_rd_en asp_rd_addr* asp_rd_data*
  cfg_* sts_* scan_en test_mode scan_in* scan_out*
}]
place_column $inner $die_right [expr {$core_bottom + 20}] [expr {$band_top - 10}]

# Every signal port needs a pin from one of the groups above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "port [$bterm getName] has no pin"
  }
}

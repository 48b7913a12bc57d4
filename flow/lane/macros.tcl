# SRAM ROW
# The three SRAMs stand along the core's top edge in data-flow order from the outer edge, with
# equal spaces between them and at both ends. Each is turned so that its pin edge faces the
# logic band below.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set row {}
foreach pattern $::env(SRAM_ORDER) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "SRAM pattern $pattern matches [llength $found] macros"
  }
  lappend row [lindex $found 0]
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros != [llength $row]} {
  utl::error FLW 922 "SRAM_ORDER names [llength $row] of $macros macros"
}

# The pin edge is the one nearest the signal pins' mean position.
proc pin_edge_orientation {master} {
  set total 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  return [expr {$total / $count < [$master getHeight] / 2.0 ? "R0" : "MX"}]
}

set width 0
foreach inst $row {
  set width [expr {$width + [[$inst getMaster] getWidth]}]
}
set space [expr {([$core dx] - $width) / ([llength $row] + 1)}]
set x [expr {[$core xMin] + $space}]
foreach inst $row {
  set master [$inst getMaster]
  set y [expr {[$core yMax] - [$master getHeight]}]
  set grid [expr {round(0.005 * $unit)}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {($x / $grid) * $grid / double($unit)}] [expr {($y / $grid) * $grid / double($unit)}]] \
    -orientation [pin_edge_orientation $master]
  set x [expr {$x + [$master getWidth] + $space}]
}

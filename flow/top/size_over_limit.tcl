# DRIVERS OVER THEIR CAPACITANCE OR SLEW LIMIT
# The resizer leaves a few long nets over their limit on sign-off's parasitics, because its own
# estimate of the buffered net is within it (place14766, an sg13g2_buf_1 into eight gates 350 um
# away, stayed at 356 fF against 300 through two rounds). Such drivers are sized up within their
# family instead, which keeps their nets' routes, and a driver with no larger size gets a buffer
# beside it.
proc over_limit_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[string match "max capacitance*" $line]} { set kind capacitance; continue }
    if {[string match "max slew*" $line]} { set kind slew; continue }
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
    lassign $line name limit value
    if {$value > $limit * (1.0 - $margin / 100.0)} { lappend pins $kind $name }
  }
  return $pins
}

proc driver_of {kind name} {
  set pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {$pin eq ""} { return "" }
  if {$kind eq "slew" || [get_property $pin direction] ne "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $pin] != 1} { return "" }
  return [get_cells -of_objects $pin]
}

proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family strength]} { return "" }
  foreach larger {2 4 8 16} {
    if {$larger <= $strength} continue
    set cell [get_lib_cells -quiet */${family}_$larger]
    if {$cell ne "" && ![get_property [lindex $cell 0] dont_use]} { return ${family}_$larger }
  }
  return ""
}

set sized 0
set buffered 0
set handled [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach {kind name} [over_limit_pins $::env(TOP_ECO_CAP_MARGIN)] {
    set cell [driver_of $kind $name]
    if {$cell eq "" || [dict exists $handled [get_full_name $cell]]} continue
    set master [get_property $cell ref_name]
    set larger [next_size $master]
    if {$larger ne ""} {
      replace_cell [get_full_name $cell] $larger
      utl::info FLW 999 "[get_full_name $cell] $master -> $larger ($kind at $name)"
      incr sized
    } else {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set location [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation]
      insert_buffer -buffer_cell $::env(TOP_ECO_LIMIT_BUFFER) -net [get_full_name [get_nets -of_objects $output]] \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name limit_buffer
      dict set handled [get_full_name $cell] 1
      utl::info FLW 998 "[get_full_name $cell] ($master, no larger size) buffered ($kind at $name)"
      incr buffered
    }
    incr changed
  }
  if {!$changed} break
}
utl::info FLW 989 "$sized drivers sized up and $buffered buffered for their limits"

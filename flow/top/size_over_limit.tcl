# DRIVERS OVER THEIR CAPACITANCE OR SLEW LIMIT
# The resizer leaves a few long nets over their limit on sign-off's parasitics, because its own
# estimate of the buffered net is within it (place14766, an sg13g2_buf_1 into eight gates 350 um
# away, stayed at 356 fF against 300 through two rounds). Such drivers are sized up within their
# family instead, which keeps their nets' routes, and a driver with no larger size gets a buffer
# beside it.
source $::env(TOP_DIR)/limit_pins.tcl

# The first rounds size only the pins over their limits, and the round after each catches a pin
# that its rerouting pushes over. The closing rounds (eco.tcl) size the pins within the margin as
# well, as repair_design is asked to do above but does not on routed nets (round 4 of run
# clean_d15a42a_cont: 25 capacitance pins found within the margin, none repaired).
set limit_margin [expr {$::env(TOP_ECO_CLOSING) ? $::env(TOP_ECO_CAP_MARGIN) : 0}]
utl::info FLW 943 "pins listed over their limits less $limit_margin per cent"
set sized 0
set buffered 0
set handled [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach {kind name} [over_limit_pins $limit_margin] {
    if {$kind eq "slew" && ![dict exists $handled $name] && [set input [macro_input $name]] ne ""} {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $input]] findITerm [get_property $input lib_pin_name]]
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $::env(TOP_ECO_PIN_BUFFER) -load_pins $input \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name pin_buffer
      dict set handled $name 1
      utl::info FLW 979 "buffer beside macro input $name (slew)"
      incr buffered
      incr changed
      continue
    }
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
      set location [[sta::sta_to_db_inst $cell] getLocation]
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

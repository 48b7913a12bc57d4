# REGISTER CLOCK DELAY
# axi_clk's own tree is much shallower than clk's, which carries the lanes' insertion delay, so
# delay cells at its root bring its registers to clk's mean arrival at the slow corner, where the
# two clocks exchange the register port's requests and settings. One cell is added at a time
# until the gap is under half the last cell's delay.
proc mean_clock_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne $clock} continue
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set port_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
lassign [[[ord::get_db_block] findBTerm axi_clk] getFirstPinLocation] found port_x port_y
estimate_parasitics -placement
set gap [expr {[mean_clock_arrival clk] - [mean_clock_arrival axi_clk]}]
set count 0
while {$gap > 0} {
  insert_buffer -buffer_cell $::env(TOP_AXI_CLOCK_DELAY_CELL) -net [$port_net getName] \
    -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 10.0}]] \
    -buffer_name axi_clock_delay_$count
  incr count
  estimate_parasitics -placement
  set left [expr {[mean_clock_arrival clk] - [mean_clock_arrival axi_clk]}]
  set step [expr {$gap - $left}]
  set gap $left
  utl::info FLW 965 [format "axi_clk delay cell %d, registers %.3f ns behind clk" $count $gap]
  if {$gap < $step / 2} break
}

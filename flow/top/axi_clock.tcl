# REGISTER CLOCK DELAY
# axi_clk's own tree is much shallower than clk's, which carries the lanes' insertion delay, so
# delay cells at its root bring its registers to clk's mean arrival at the slow corner, where the
# two clocks exchange the register port's requests and settings. Delay cells of about 0.59 ns
# go in while a whole one fits, and buffers of about 0.1 ns trim the rest.
# The delay cells drive only each other and a strong buffer beside them, which drives the tree's
# roots. In the clean rebuild at 0f8d480 the last delay cell drove the roots itself: their net
# ran 1,102 um once globally routed (about 500 um between its pins), the cell's output slewed
# 1.42 ns and took 1.59 ns, and axi_clk's registers came 0.9 ns later than the tree had balanced
# them, which left a hold miss of 0.35 ns from clk's registers into the register port's read data.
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
insert_buffer -buffer_cell $::env(TOP_AXI_CLOCK_DRIVE_CELL) -net [$port_net getName] \
  -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 10.0}]] \
  -buffer_name axi_clock_drive
# insert_buffer appends a number to the name; the delay cells go on the drive buffer's input net.
set drive {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match axi_clock_drive* [$inst getName]]} { lappend drive $inst }
}
if {[llength $drive] != 1} { utl::error FLW 966 "expected one axi_clk drive buffer, found [llength $drive]" }
set drive_input [$drive findITerm A]
estimate_parasitics -placement
set gap [expr {[mean_clock_arrival clk] - [mean_clock_arrival axi_clk]}]
utl::info FLW 967 [format "axi_clk registers %.3f ns ahead of clk before the delay cells" $gap]

# Delay cells while a whole one fits, then small buffers to the nearest step
set count 0
foreach {cell step threshold} [list \
    $::env(TOP_AXI_CLOCK_DELAY_CELL) $::env(TOP_AXI_CLOCK_DELAY_STEP) 1.0 \
    $::env(TOP_AXI_CLOCK_TRIM_CELL) $::env(TOP_AXI_CLOCK_TRIM_STEP) 0.5] {
  while {$gap > $step * $threshold} {
    if {$count >= $::env(TOP_AXI_CLOCK_DELAY_MAX)} {
      utl::error FLW 969 "axi_clk still [format %.3f $gap] ns ahead of clk after $count delay cells"
    }
    insert_buffer -buffer_cell $cell -net [[$drive_input getNet] getName] \
      -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 10.0}]] \
      -buffer_name axi_clock_delay_$count
    incr count
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk] - [mean_clock_arrival axi_clk]}]
    utl::info FLW 965 [format "axi_clk delay cell %d (%s), registers %.3f ns ahead of clk" $count $cell $gap]
  }
}

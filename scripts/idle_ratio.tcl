set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$env(IDLE_CELL_CORNER).lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$env(IDLE_SRAM_CORNER).lib
}

# DESIGN
# The lane netlist is read as a module, so every lane instance is a hierarchy of its own cells
# and takes its own activity from the dump.
read_verilog $env(IDLE_LANE_NETLIST)
read_verilog $env(IDLE_TOP_NETLIST)
link_design mda_top
read_sdc $env(IDLE_SDC)

# PARASITICS
if {$env(IDLE_TOP_SPEF) ne ""} {
  read_spef $env(IDLE_TOP_SPEF)
}
if {$env(IDLE_LANE_SPEF) ne ""} {
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $env(IDLE_LANE_SPEF)
  }
}

# ACTIVITY
read_vcd -scope $env(IDLE_SCOPE) $env(IDLE_VCD)
report_activity_annotation

# POWER
report_power -digits 6

# Groups of design_power: total, sequential, combinational, clock, macro, pad, four figures each.
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
puts [format "POWER total %.9e" [lindex $power 3]]
puts [format "POWER sequential %.9e" [lindex $power 7]]
puts [format "POWER combinational %.9e" [lindex $power 11]]
puts [format "POWER clock %.9e" [lindex $power 15]]
puts [format "POWER macro %.9e" [lindex $power 19]]
puts [format "POWER pad %.9e" [lindex $power 23]]

# SLEW LIMIT
# read_vcd caps a pin's transition density at one per slew time. On an unbuffered net, such as a
# gated clock before clock tree synthesis, that drops real transitions, so capped pins are counted.
proc at_slew_limit {pin} {
  set density [lindex [get_property $pin activity] 0]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1e-9}]
  return [expr {$density > 0.0 && $density * $slew > 0.98}]
}
set capped 0

# REGISTERS BY GROUP
# A group is the partition instance and the first name of the RTL path, which the flattened
# netlists keep in their register names. Clock transitions are counted per clk cycle.
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set groups [dict create]
foreach register [all_registers -cells] {
  set parts [split [get_full_name $register] "/"]
  set group [lindex [split [lindex $parts end] "."] 0]
  if {[llength $parts] > 1} {
    set group "[lindex $parts 0]/$group"
  }
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock==1"]
  set transitions 0.0
  if {[llength $clock_pin] == 1} {
    set transitions [expr {[lindex [get_property $clock_pin activity] 0] * $period}]
    incr capped [at_slew_limit $clock_pin]
  }
  set register_power [lindex [sta::instance_power $register $scene] 3]
  if {![dict exists $groups $group]} {
    dict set groups $group {0 0.0 0.0}
  }
  lassign [dict get $groups $group] count clock_sum power_sum
  dict set groups $group [list [expr {$count + 1}] [expr {$clock_sum + $transitions}] [expr {$power_sum + $register_power}]]
}
dict for {group values} $groups {
  lassign $values count clock_sum power_sum
  puts [format "REGISTERS %s %d %.4f %.9e" $group $count [expr {$clock_sum / $count}] $power_sum]
}

# CLOCK GATES
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  set output [get_pins -of_objects $gate -filter "direction==output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  set transitions [expr {[lindex [get_property $output activity] 0] * $period}]
  puts [format "GATE %s %d %.4f" [get_full_name $gate] [llength $loads] $transitions]
}
puts "CAPPED $capped"

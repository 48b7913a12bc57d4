# PINS OVER THEIR LIMITS
# Procedures of the ECO round (eco.tcl, size_over_limit.tcl) that list the pins over their slew or
# capacitance limits on the timer's parasitics, and find what drives them.
#
# A pin is listed when it is over its limit less the margin, in per cent, or marked violated. The
# worst pins of each check are read, as many as the design has drivers to size, because -violators
# lists none of the pins that are within the margin but under the limit, nor a pin over its limit
# by less than the timer's tolerance. Round 4 of run clean_d15a42a_cont read
# u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.read_data[40]$_DFF_P_/Q (sg13g2_sdfrbpq_1) at 297 fF against 300 and, with the margin on
# violators only, left it; the round's own pin swaps beside it brought it to 300.8 fF at sign-off.
# The closing round 4 of run base_renamed counted nothing to repair: -violators listed nothing,
# while the full report marked u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.read_data[38]$_DFF_P_/Q
# violated at 0.30 pF against 0.30, and sign-off failed it at 300.1 fF.
proc over_limit_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -max_count $::env(TOP_ECO_LIMIT_COUNT) -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[string match "max capacitance*" $line]} { set kind capacitance; continue }
    if {[string match "max slew*" $line]} { set kind slew; continue }
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
    lassign $line name limit value
    if {$value > $limit * (1.0 - $margin / 100.0) || [string match {*(VIOLATED)} $line]} {
      lappend pins $kind $name
    }
  }
  return $pins
}

# A pin by its full name. An escaped pattern misses a macro's bus pin (A_DIN[10] is a bus bit, not
# a name with brackets), so the instance's pins are compared by name: in the build at 3c9fe8d two
# SRAM inputs over their slew limit went unseen through two rounds this way. The database escapes
# the brackets of instance names, so instances are found from the timer's objects, for the
# location of a buffer too: looked up by name, the third round of the build at d15a42a found no
# instance for a driver with brackets in its name (an SRAM, below) and stopped.
proc pin_named {name} {
  set pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {$pin ne ""} { return $pin }
  set cut [string last / $name]
  if {$cut < 0} { return "" }
  set cells [get_cells -quiet [string map {"\[" "\\\[" "\]" "\\\]"} [string range $name 0 [expr {$cut - 1}]]]]
  foreach candidate [get_pins -quiet -of_objects $cells] {
    if {[get_full_name $candidate] eq $name} { return $candidate }
  }
  return ""
}

# A macro input over its slew limit, which is tighter than the cells' (0.595 ns at slow on the
# SRAMs against 2.5 ns): its net's wire, not its driver, sets the slew (a delay cell through 90 fF,
# or a buf_8 through 270 fF round a bank), so a buffer goes beside the pin and drives it alone.
proc macro_input {name} {
  set pin [pin_named $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} { return "" }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return "" }
  return $pin
}

proc driver_of {kind name} {
  set pin [pin_named $name]
  if {$pin eq ""} { return "" }
  if {$kind eq "slew" || [get_property $pin direction] ne "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $pin] != 1} { return "" }
  set cell [get_cells -of_objects $pin]
  # A macro's output can be neither sized nor buffered as a cell's: the round leaves it to
  # sign-off's electrical check. Round 3 of the build at d15a42a stopped here on an SRAM's A_DOUT
  # bit within the margin of its 60 fF limit, taking the macro's 64 outputs for one.
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    utl::warn FLW 944 "$name is driven by macro [get_full_name $cell]: left to sign-off ($kind)"
    return ""
  }
  return $cell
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


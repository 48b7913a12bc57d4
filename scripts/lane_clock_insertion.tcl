set corner $::env(CORNERS)
set report_file $::env(INSERTION_REPORT)
file delete -force $report_file

proc fail {message} {
  puts "LANE CLOCK INSERTION FAIL $::corner: $message"
  exit 1
}

if {[llength $corner] != 1} {
  set corner [join $corner ","]
  fail "one corner a session"
}

# LIBRARIES
set library_key [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_key)] || ![llength $::env($library_key)]} {
  fail "no $library_key"
}
foreach library $::env($library_key) {
  if {[catch {read_liberty $library} message]} { fail "$library: $message" }
}

# LANE
set database $::env(RESULTS_DIR)/6_final.odb
foreach {path what} [list $database database $::env(INSERTION_SPEF) parasitics $::env(INSERTION_SDC) constraints] {
  if {![file isfile $path]} { fail "no $what $path" }
}
if {[catch {read_db $database} message]} { fail "$database: $message" }
if {[catch {read_spef $::env(INSERTION_SPEF)} message]} { fail "$::env(INSERTION_SPEF): $message" }

# The functional constraints are read as sign-off reads them, with scan_en held low. The flow's
# flag that frees scan_en comes in with the lane's configuration.
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(INSERTION_SDC)} message]} { fail "$::env(INSERTION_SDC): $message" }
set_propagated_clock [all_clocks]

# SINKS
# A pin's insertion delay is taken midway between its early and late arrival, which with the
# constraints' symmetric derates is the delay without them, as sign-off measures clock arrival.
# It runs from the clock edge at the input of the driving cell that the constraints put on clk.
proc sinks {} {
  set found {registers {} SRAMs {} unclocked {}}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_property $clock full_name}]} {
      dict lappend found unclocked $name
      continue
    }
    set delay [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "SRAMs" : "registers"}]
    dict lappend found $kind [list $delay $name]
  }
  return $found
}

set found [sinks]
if {![llength [dict get $found registers]]} { fail "no register clock pin reached from clk" }
if {![llength [dict get $found SRAMs]]} { fail "no SRAM clock pin reached from clk" }
set unclocked [dict get $found unclocked]
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins not reached from clk, first [lindex $unclocked 0]"
}

# REPORT
set report [open $report_file w]
proc row {text} {
  puts $text
  puts $::report $text
}

proc summary {label sinks} {
  set sinks [lsort -real -index 0 $sinks]
  set sum 0.0
  foreach sink $sinks { set sum [expr {$sum + [lindex $sink 0]}] }
  set low [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  row [format "%-5s %-22s %5d %8.3f %8.3f %8.3f %8.3f   %s" $::corner $label [llength $sinks] $low \
    [expr {$sum / [llength $sinks]}] $high [expr {$high - $low}] [lindex $sinks end 1]]
}

row [format "%-5s clk pin: %.1f fF on its net" $corner [expr {[[get_nets clk] capacitance [sta::cmd_scene] max] * 1e15}]]
row [format "%-5s %-22s %5s %8s %8s %8s %8s   %s" corner sinks pins "min(ns)" mean max skew "latest pin"]
summary registers [dict get $found registers]
summary SRAMs [dict get $found SRAMs]
summary all [concat [dict get $found registers] [dict get $found SRAMs]]

# BUDGET REFERENCE
# The lane's port delays are set from the register nearest the mean arrival (at_mean_arrival).
set reference [lindex [array names ::clock_arrival::chosen clk,*] 0]
row [format "%-5s budget reference: mean register arrival %.3f ns, port delays set from %s" $corner \
  [mean_clock_arrival clk] [regsub {^clk,} $reference {}]]

# INPUT HOLD
# Hold slack of each input group at its minimum input delay of 0 from the budget reference. A
# group's input may change that much earlier than the reference register's clock.
set groups {
  stream {s_bin_*}
  settings {cfg_* ctl_*}
  reference {ref_in_*}
  autospectrum {asp_rd_en asp_rd_addr*}
  reset {rst_n}
  test {scan_en test_mode scan_in*}
}
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} { fail "no input port matches $patterns" }
  set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    row [format "%-5s input hold %-12s no timed path" $corner $group]
    continue
  }
  set path [lindex $paths 0]
  row [format "%-5s input hold %-12s %8.3f ns  %s to %s" $corner $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# TOP DRIVER AT THE PIN
# The clk net runs from the pin to the root buffer in the middle of the lane, so the arrivals
# depend on the cell that drives the pin. They are read once more with the top's lane clock
# buffer in place of the constraints' driving cell.
set top_driver $::env(INSERTION_TOP_DRIVER)
set_driving_cell -lib_cell $top_driver -pin X [get_ports clk]
set found [sinks]
summary "all, $top_driver" [concat [dict get $found registers] [dict get $found SRAMs]]
close $report

puts "LANE CLOCK INSERTION PASS $corner"

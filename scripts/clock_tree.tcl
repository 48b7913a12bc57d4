set level $env(CLOCK_LEVEL)
set mode $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)
set report_dir $env(CLOCK_REPORT_DIR)
file mkdir $report_dir
set session ${level}_${mode}_$corner
set failures {}
set typical_pin_slew_limit 0.150  ;# sign-off's clock-pin slew at the typical corner, ns

proc fail_now {message} {
  puts "CLOCK TREE FAIL $::session: $message"
  exit 1
}

proc require {path what} {
  if {$path eq "" || ![file isfile $path]} { fail_now "missing $what ($path)" }
}

# CORNER
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} { fail_now "unknown corner $corner" }
if {$level ni {lane top}} { fail_now "unknown level $level" }
lassign [dict get $corners $corner] cell_corner sram_corner

# LEVEL FILES
# As in flat timing: the sign-off run's netlist and per-corner parasitics unless the flow's
# database is newer or no sign-off output exists.
proc level_files {label signoff results corner_name} {
  set netlist $signoff/layout/final.v
  set spef $signoff/parasitics/$corner_name.spef
  set database $results/6_final.odb
  if {$signoff ne "" && [file isfile $netlist] && [file isfile $spef]} {
    if {![file isfile $database] || [file mtime $database] <= [file mtime $netlist]} {
      return [list $netlist $spef "sign-off"]
    }
    puts "note: $label sign-off output is older than $database, the flow's files are read"
  } elseif {$signoff ne ""} {
    puts "note: no $label sign-off netlist and $corner_name parasitics in $signoff, the flow's files are read"
  }
  return [list $results/6_final.v $results/6_final.spef "flow"]
}

lassign [level_files lane $env(CLOCK_LANE_SIGNOFF) $env(CLOCK_LANE_RESULTS) $cell_corner] \
  lane_netlist lane_spef lane_source
require $lane_netlist "lane netlist"
require $lane_spef "lane parasitics"
puts "lane: $lane_netlist $lane_spef ($lane_source)"
# A trial names its own top netlist and leaves out the top's parasitics. It never passes.
set trial [expr {[info exists env(CLOCK_TRIAL_TOP_NETLIST)] && $env(CLOCK_TRIAL_TOP_NETLIST) ne ""}]
if {$level eq "top"} {
  lassign [level_files top $env(CLOCK_TOP_SIGNOFF) $env(CLOCK_TOP_RESULTS) $cell_corner] \
    top_netlist top_spef top_source
  if {$trial} {
    lassign [list $env(CLOCK_TRIAL_TOP_NETLIST) "" "trial"] top_netlist top_spef top_source
    lappend failures "trial run on $top_netlist without top parasitics"
  }
  require $top_netlist "top netlist"
  if {!$trial} { require $top_spef "top parasitics" }
  puts "top: $top_netlist $top_spef ($top_source)"
}
set sdc $env(CLOCK_SDC_DIR)/mda_${level}_$mode.sdc
require $sdc "constraints"

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# DESIGN
read_verilog $lane_netlist
if {$level eq "lane"} {
  if {![link_design mda_lane]} { fail_now "mda_lane does not link" }
  read_spef $lane_spef
} else {
  read_verilog $top_netlist
  if {![link_design mda_top]} { fail_now "mda_top does not link" }
  if {!$trial} { read_spef $top_spef }
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $lane_spef
  }
}
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { fail_now "$sdc: $message" }
set_propagated_clock [all_clocks]

# REPORT
set table [open $report_dir/$session.summary w]
proc row {text} {
  puts $text
  puts $::table $text
}

# Latency is the late arrival of the rising clock edge, with the SDC's derates.
proc latency {pin} { get_property $pin arrival_max_rise }
proc pin_slew {pin} { expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])} }
proc owner {name} {
  if {[regexp {^(u_lane\d)/} $name -> lane]} { return $lane }
  return $::level
}
proc summary {label values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  row [format "%-5s %-5s %-4s %-34s %6d %8.3f %8.3f %8.3f %8.3f" $::level $::mode $::corner $label \
    [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

row [format "%-5s %-5s %-4s %-34s %6s %8s %8s %8s %8s" level mode corn "sinks" pins "min(ns)" "mean" "max" "skew"]

# register clock pins, by clock and by level
# all_registers also returns the SRAMs' clock pins, which are reported on their own below.
set groups [dict create]
set register_slews {}
set macro_slews {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [get_full_name $pin]
  set clock [get_property [lindex $clocks 0] full_name]
  dict lappend groups "registers [owner $name] $clock" [latency $pin]
  lappend register_slews [list [pin_slew $pin] $name]
}
if {![dict size $groups]} { fail_now "no clocked register found" }
dict for {label values} $groups { summary $label $values }

# macro clock pins
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_groups [dict create]
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "is_clock==1"] {
    if {![llength [get_property $pin clocks]]} continue
    set name [get_full_name $pin]
    set value [latency $pin]
    dict lappend macro_groups "macros [owner $name]" $value
    lappend macro_slews [list [pin_slew $pin] $name]
    if {$level eq "top" && [owner $name] eq "top"} {
      row [format "%-5s %-5s %-4s bank %-60s %8.3f" $level $mode $corner $name $value]
    }
  }
}
dict for {label values} $macro_groups { summary $label $values }

# lane clock pins
# A hierarchical pin has no arrival of its own, so a lane's pin is read at the nearest leaf pin of
# its clock net inside the lane.
if {$level eq "top"} {
  set lane_pins {}
  foreach lane {0 1 2 3} {
    set loads [get_pins -of_objects [get_nets u_lane$lane/clk] -filter "direction==input"]
    if {![llength $loads]} { fail_now "u_lane$lane/clk reaches no cell" }
    set value [tcl::mathfunc::min {*}[lmap pin $loads {latency $pin}]]
    lappend lane_pins $value
    row [format "%-5s %-5s %-4s lane clock pin u_lane%d/clk %39s %8.3f" $level $mode $corner $lane "" $value]
  }
  summary "lane clock pins" $lane_pins
}

# CLOCK PIN SLEW
foreach {label slews} [list registers $register_slews macros $macro_slews] {
  if {![llength $slews]} continue
  set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
  row [format "%-5s %-5s %-4s worst %s clock pin slew %.3f ns at %s" $level $mode $corner $label {*}$worst]
  if {$corner eq "typ" && [lindex $worst 0] > $typical_pin_slew_limit} {
    lappend failures [format "clock pin slew %.3f ns over %.3f ns at %s" [lindex $worst 0] \
      $typical_pin_slew_limit [lindex $worst 1]]
  }
}

# CLOCK PATH TRANSITION LIMIT
# A set_max_transition with -clock_path in the SDC binds every pin of the clock network, buffers,
# gates and clock pins alike. CLOCK_TEST_MAX_TRANSITION imposes one for a test of this check.
set limit ""
set sdc_text [exec cat $sdc]
foreach line [split $sdc_text "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
  foreach word [lrange $words 1 end] {
    if {[string is double -strict $word]} {
      set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
      break
    }
  }
}
if {[info exists env(CLOCK_TEST_MAX_TRANSITION)] && $env(CLOCK_TEST_MAX_TRANSITION) ne ""} {
  set limit $env(CLOCK_TEST_MAX_TRANSITION)
  puts "deliberate test bug: clock path transition limit of $limit ns imposed"
}
if {$limit eq ""} {
  row "$level $mode $corner: no set_max_transition -clock_path in [file tail $sdc]"
} else {
  set network 0
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} continue
    incr network
    set value [pin_slew $pin]
    if {$value > $limit} { lappend over [list $value [get_full_name $pin]] }
  }
  row [format "%-5s %-5s %-4s clock network pins %d, over %.3f ns: %d" $level $mode $corner $network $limit \
    [llength $over]]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    row [format "  %.3f ns %s" {*}$item]
  }
  if {[llength $over]} { lappend failures "[llength $over] clock network pins over $limit ns" }
  if {!$network} { lappend failures "no clock network pin found" }
}
close $table

if {[llength $failures]} {
  foreach failure $failures { puts "CLOCK TREE FAIL $session: $failure" }
  exit 1
}
puts "CLOCK TREE PASS $session"

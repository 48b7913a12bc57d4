set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set report_dir $env(FLAT_REPORT_DIR)
file mkdir $report_dir
set session ${mode}_$corner
set failures {}

proc fail_now {message} {
  puts "FLAT TIMING FAIL $::session: $message"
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
lassign [dict get $corners $corner] cell_corner sram_corner

# LEVEL FILES
# The sign-off run's netlist and per-corner parasitics are preferred. The flow's own files serve
# when no sign-off output exists or when it is older than the flow's database, and then carry one
# nominal extraction for every corner.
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

lassign [level_files lane $env(FLAT_LANE_SIGNOFF) $env(FLAT_LANE_RESULTS) $cell_corner] \
  lane_netlist lane_spef lane_source
lassign [level_files top $env(FLAT_TOP_SIGNOFF) $env(FLAT_TOP_RESULTS) $cell_corner] \
  top_netlist top_spef top_source

# A trial names its own top netlist and may leave out the top's parasitics. Its verdict is never
# a pass.
set trial [expr {[info exists env(FLAT_TRIAL_TOP_NETLIST)] && $env(FLAT_TRIAL_TOP_NETLIST) ne ""}]
if {$trial} {
  set top_netlist $env(FLAT_TRIAL_TOP_NETLIST)
  set top_spef ""
  set top_source "trial"
  lappend failures "trial run on $top_netlist without top parasitics"
}

require $lane_netlist "lane netlist"
require $lane_spef "lane parasitics"
require $top_netlist "top netlist"
if {!$trial} { require $top_spef "top parasitics" }
set sdc $env(FLAT_SDC_DIR)/mda_top_$mode.sdc
require $sdc "top constraints"
puts "lane: $lane_netlist $lane_spef ($lane_source)"
puts "top: $top_netlist $top_spef ($top_source)"

# LIBRARIES
# Cells are read from the flow platform's copy of the kit's Liberty, which the flow and sign-off
# time with. FLAT_CELL_LIBRARY_DIR can point at the kit's own later revision instead.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[info exists env(FLAT_CELL_LIBRARY_DIR)] && $env(FLAT_CELL_LIBRARY_DIR) ne ""} {
  set cell_dir $env(FLAT_CELL_LIBRARY_DIR)
}
require $cell_dir/sg13g2_stdcell_$cell_corner.lib "cell Liberty"
puts "cells: $cell_dir/sg13g2_stdcell_$cell_corner.lib"
read_liberty $cell_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# DESIGN
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design mda_top]} { fail_now "mda_top does not link" }
set lanes [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3}]
if {[llength $lanes] != 4} { fail_now "found [llength $lanes] of the four lane instances" }
foreach lane $lanes {
  if {[get_property $lane ref_name] ne "mda_lane"} { fail_now "[get_full_name $lane] is no mda_lane" }
}

# PARASITICS
if {!$trial} {
  read_spef $top_spef
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
# Clocks are propagated before the SDC's port budgets ask for the mean register arrival.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { fail_now "$sdc: $message" }
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  # A lane's synchronizer, cleared by the core reset, rises on a clock edge and falls only through
  # its clear, so no path leaves its clock pin through a clear pin that it drives.
  foreach lane {0 1 2 3} {
    set lane_reset [get_cells -quiet [string cat u_lane$lane {/u_reset_sync.stages\[1\]$_DFF_PN0_}]]
    if {[llength $lane_reset] != 1} { fail_now "no reset synchronizer in u_lane$lane" }
    set lane_clears {}
    foreach pin [get_fanout -from [get_pins -of_objects $lane_reset -filter "direction == output"] -endpoints_only \
                   -flat -trace_arcs enabled] {
      if {[get_property $pin lib_pin_name] eq "RESET_B"} { lappend lane_clears $pin }
    }
    set_false_path -setup -from $lane_reset -through $lane_clears
  }
}
report_parasitic_annotation -report_unannotated > $report_dir/$session.annotation.rpt
check_setup -verbose > $report_dir/$session.check_setup.rpt

# SUMMARY
set table [open $report_dir/$session.summary w]
proc row {text} {
  puts $text
  puts $::table $text
}
proc ns {value} { format %.3f $value }

# Violating endpoints are counted over every endpoint, one path each.
proc endpoint_slacks {side args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0.0 {*}$args] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc worst_path {side args} {
  return [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0]
}

row [format "%-6s %-5s %-6s %-34s %9s %9s %6s  %s" mode corner check group "WNS(ns)" "TNS(ns)" "fail" "worst path"]
# A search frees the paths of the one before, so each path is read out before the next.
proc judge {check side label args} {
  set path [worst_path $side {*}$args]
  if {$path eq ""} {
    row [format "%-6s %-5s %-6s %-34s %9s" $::mode $::corner $check $label "no path"]
    return
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slacks [endpoint_slacks $side {*}$args]
  set total 0.0
  foreach value $slacks { set total [expr {$total + $value}] }
  row [format "%-6s %-5s %-6s %-34s %9s %9s %6d  %s -> %s" $::mode $::corner $check $label [ns $slack] \
    [ns $total] [llength $slacks] $start $end]
  if {$slack < 0.0} { lappend ::failures "$check $label [ns $slack] ns" }
  set file [open $::report_dir/$::session.paths.rpt a]
  puts $file "==== $check $label"
  close $file
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 3 {*}$args >> $::report_dir/$::session.paths.rpt
}

# Boundary groups, by the lane ports that the path crosses
set lane_ports {
  "lane to top: update bus"         {upd_*}
  "lane to top: reference out"      {ref_out_*}
  "lane to top: autospectrum data"  {asp_rd_data*}
  "lane to top: status"             {sts_*}
  "lane to top: scan out"           {scan_out*}
  "top to lane: reference in"       {ref_in_*}
  "top to lane: autospectrum read"  {asp_rd_en asp_rd_addr*}
  "top to lane: settings"           {cfg_*}
  "top to lane: sequencer"          {ctl_*}
  "top to lane: reset"              {rst_n}
  "top to lane: test"               {scan_en test_mode scan_in*}
  "top to lane: stream"             {s_bin_*}
}
file delete $report_dir/$session.paths.rpt
foreach {check side} {setup max hold min} {
  judge $check $side "all"
  dict for {label patterns} $lane_ports {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [lmap lane {0 1 2 3} {string cat u_lane$lane/$pattern}]]
    }
    if {![llength $pins]} {
      lappend failures "no lane pin matches $patterns"
      continue
    }
    judge $check $side $label -through $pins
  }
}

# CORE RESET ASSERTION
# In function mode every path from the core's reset synchronizer, through the clear pin of a
# register that it clears, into the register port, an output other than a chain output, or the
# core's handshake end (taken, ack_* and their clock gates) must be
# timed and met. The cleared registers and these endpoints are found here from the netlist with the
# clear arcs off, so an endpoint that the constraints leave untimed shows as one.
proc clock_gate_of_register {cell} {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set driver_cell [get_cells -of_objects $driver]
    if {[string match {*lgcp*} [get_property $driver_cell ref_name]]} { return $driver_cell }
    set pin [get_pins -of_objects $driver_cell -filter "direction == input"]
    if {[llength $pin] != 1} { return "" }
  }
}
if {$mode eq "func"} {
  set core_reset [get_cells -quiet {u_core_reset.stages\[1\]$_DFF_P_}]
  if {[llength $core_reset] != 1} { fail_now "no core reset synchronizer u_core_reset.stages\[1\]" }
  set arcs_as_constrained $::sta_preset_clear_arcs_enabled
  set ::sta_preset_clear_arcs_enabled 0
  set clear_pins {}
  set cleared_cells {}
  set cleared_names {}
  set sources [get_pins -of_objects $core_reset -filter "direction == output"]
  while {[llength $sources]} {
    set new_cells {}
    foreach pin [get_fanout -from $sources -endpoints_only -flat -trace_arcs enabled] {
      if {[get_property $pin lib_pin_name] ne "RESET_B"} continue
      set cell [get_cells -of_objects $pin]
      if {[dict exists $cleared_names [get_full_name $cell]]} continue
      dict set cleared_names [get_full_name $cell] 1
      lappend clear_pins $pin
      lappend cleared_cells $cell
      lappend new_cells $cell
    }
    set sources [get_pins -quiet -of_objects $new_cells -filter "direction == output"]
  }
  set reader_names {}
  foreach cell [all_registers -clock axi_clk -cells] { dict set reader_names [get_full_name $cell] "register port" }
  foreach cell [all_registers -clock clk -cells] {
    set name [get_full_name $cell]
    if {![string match {u_core_ctrl.taken*} $name] && ![string match {u_core_ctrl.ack_*} $name]} continue
    dict set reader_names $name "handshake end"
    set gate [clock_gate_of_register $cell]
    if {$gate ne ""} { dict set reader_names [get_full_name $gate] "handshake end" }
  }
  set required {}
  foreach pin [get_fanout -from [get_pins -of_objects $cleared_cells -filter "direction == output"] \
                 -endpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
      if {![string match {scan_out*} $name]} { dict set required $name "output" }
      continue
    }
    set cell_name [string range $name 0 [expr {$slash - 1}]]
    if {[dict exists $reader_names $cell_name] && [get_property $pin lib_pin_name] ne "RESET_B"} {
      dict set required $name [dict get $reader_names $cell_name]
    }
  }
  set ::sta_preset_clear_arcs_enabled $arcs_as_constrained
  row "core reset: [llength $clear_pins] clear pins; [dict size $required] endpoints read by the register domain or outside; clear arcs [expr {$arcs_as_constrained ? {timed} : {not timed}}]"
  if {![dict size $required]} { lappend failures "core reset: no endpoint found behind its cleared registers" }

  set required_pins {}
  dict for {name kind} $required {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $object] != 1} { set object [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    if {[llength $object] != 1} { lappend failures "core reset: endpoint $name not found again"; continue }
    lappend required_pins $object
  }
  file delete $report_dir/$session.reset_paths.rpt
  foreach {check side} {setup max hold min} {
    set slack_of {}
    foreach path [find_timing_paths -path_delay $side -from $core_reset -through $clear_pins -to $required_pins \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      dict set slack_of [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set groups {}
    dict for {name kind} $required {
      set group "$kind: [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name {}] {[]}]"
      if {![dict exists $groups $group]} { dict set groups $group [list 0 "" 0] }
      lassign [dict get $groups $group] count worst untimed
      incr count
      if {[dict exists $slack_of $name]} {
        set slack [dict get $slack_of $name]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      } else {
        incr untimed
      }
      dict set groups $group [list $count $worst $untimed]
    }
    dict for {group entry} $groups {
      lassign $entry count worst untimed
      row [format "%-6s %-5s %-6s %-50s %5d endpoints  worst %8s  untimed %d" $mode $corner $check $group $count \
        [expr {$worst eq "" ? "-" : [ns $worst]}] $untimed]
      if {$untimed} { lappend failures "core reset $check: $untimed endpoints of $group not timed through the clear arcs" }
      if {$worst ne "" && $worst < 0.0} { lappend failures "core reset $check: $group [ns $worst] ns" }
    }
    if {[llength $required_pins]} {
      set file [open $report_dir/$session.reset_paths.rpt a]
      puts $file "==== core reset assertion, $check"
      close $file
      report_checks -path_delay $side -from $core_reset -through $clear_pins -to $required_pins -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report_dir/$session.reset_paths.rpt
    }
  }
}

# ANNOTATION
# Every driver of a loaded net must carry extracted parasitics. A net that crosses the lane edge
# is annotated from both files and is still counted as partial. A driver with no load has no wire
# to annotate (the tree's dummy loads, unused SRAM outputs, unread ports), and is counted apart.
set annotation [exec cat $report_dir/$session.annotation.rpt]
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded 0
set unloaded 0
set unparsed 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "Found *" $name]} break
  set found 0
  foreach pattern [list $name [string map {"\[" "\\\[" "\]" "\\\]"} $name]] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 1} {
      set nets [get_nets -quiet -of_objects $pins]
      set found 1
      break
    }
    if {[llength [get_ports -quiet $pattern]] == 1} {
      set nets [get_nets -quiet $pattern]
      set found 1
      break
    }
  }
  if {!$found} {
    incr unparsed
    continue
  }
  set loads 0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} { incr loads }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { incr loads }
    }
  }
  if {$loads} { incr loaded } else { incr unloaded }
}
if {$loaded + $unloaded + $unparsed != $unannotated} {
  lappend failures "annotation report lists [expr {$loaded + $unloaded + $unparsed}] drivers, not $unannotated"
}
row "drivers without parasitics: $loaded with loads, $unloaded with none, $unparsed not found; partly annotated: $partial (see $session.annotation.rpt)"
if {!$trial && $loaded > 0} { lappend failures "$loaded loaded nets without parasitics" }
if {$unparsed > 0} { lappend failures "$unparsed unannotated drivers not found in the netlist" }
close $table

if {[llength $failures]} {
  foreach failure $failures { puts "FLAT TIMING FAIL $session: $failure" }
  exit 1
}
puts "FLAT TIMING PASS $session"

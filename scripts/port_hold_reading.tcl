# INPUT-PORT HOLD: THE ECO ROUND'S READING BEFORE AND AFTER ITS HOLD REPAIR
# Loads a routed top as the ECO round does (flow/top/eco.tcl: both corners, the antenna diodes off
# their nets, the round's wire estimate under sign-off's extracted parasitics), lists the hold
# paths from input ports to register data pins under PORT_HOLD_LIMIT ns, with each port net's
# capacitance at fast, runs the round's hold repair, and lists the same endpoints again. Run in an
# OpenROAD session of the top's flow (make ... run RUN_SCRIPT=...) with FLOW_VARIANT naming the
# database's variant and ECO_SPEF_DIR its extraction. Exits with an error if no path is found.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(EDGE_DIODE_CELL)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr diodes
    }
  }
}
puts "antenna diodes taken off their nets: $diodes"
set ::env(TOP_WIRE_CAP_FACTOR) [expr {$::env(TOP_WIRE_CAP_FACTOR) * $::env(TOP_ECO_WIRE_CAP_SCALE)}]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach {corner file} [list slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef] {
  if {![file isfile $file]} { utl::error FLW 947 "missing parasitics $file" }
  read_spef -corner $corner $file
}

set limit $::env(PORT_HOLD_LIMIT)
set endpoints {}
foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $limit \
                -group_path_count 100 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  # Register data pins, as the round takes them; scan and test ports are free here and held by
  # case analysis at sign-off.
  if {[get_property [get_property $path endpoint] lib_pin_name] ne "D"} continue
  if {[string match {scan_*} $start] || $start eq "test_mode"} continue
  lappend endpoints [get_property $path endpoint] [get_property $path startpoint]
}
if {![llength $endpoints]} { utl::error FLW 949 "no input-port hold path under $limit ns" }

proc port_hold_list {label} {
  global endpoints
  foreach {endpoint port_pin} $endpoints {
    set start [get_full_name $port_pin]
    set path [lindex [find_timing_paths -corner fast -path_delay min -from $port_pin -to $endpoint] 0]
    if {$path eq "" || $path eq "NULL"} { utl::error FLW 945 "no path from $start to [get_full_name $endpoint]" }
    # The slack is read at once: a later search frees the path.
    set slack [get_property $path slack]
    # The timer gives a top port's pin no net inside the block: the database does.
    set bterm [[ord::get_db_block] findBTerm $start]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 946 "no net at port $start" }
    set net_name [string map {"[" "\\[" "]" "\\]"} [[$bterm getNet] getName]]
    sta::redirect_string_begin
    report_net -corner fast -digits 4 $net_name
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([0-9.eE+]+)} $report -> total]
        || ![regexp {Wire capacitance: *([0-9.eE+]+)} $report -> wire]} {
      utl::error FLW 948 "no total or wire capacitance in the report of net $start"
    }
    puts [format "%-6s %-24s %-48s hold %8.4f ns  port net %s pF (wire %s)" $label $start \
            [get_full_name $endpoint] $slack $total $wire]
  }
}
port_hold_list before
# The worst path in full, with the reference register of its input delay and that register's clock.
lassign $endpoints endpoint port_pin
report_checks -corner fast -path_delay min -from $port_pin -to $endpoint -format full_clock_expanded \
  -digits 4
repair_timing_helper -hold
port_hold_list after

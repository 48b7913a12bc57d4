# ECO ON THE ROUTED TOP
# One round of repair on the routed database, timed with the sign-off run's extracted parasitics
# of each corner: clock fanout, then slew, capacitance and fanout, then setup, then hold. Cells that the
# repair leaves alone are locked while the new and resized ones are legalized, and only the nets
# whose pins were added, removed or moved lose their wires and are routed again. Antennas are
# repaired as in the flow's routing stage, and the fill is put back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
# The final netlist, which sign-off extracted, names the port nets after their ports.
source $::env(TOP_DIR)/port_net_names.tcl

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Snapshot of every instance's place and master, and of every net's pins
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    if {[[[$it getInst] getMaster] getName] eq $::env(EDGE_DIODE_CELL)} continue
    lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]"
  }
  foreach bt [$net getBTerms] { lappend pins [$bt getName] }
  return [lsort $pins]
}
remove_fillers
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_net [$net getName] [net_pins $net]
}

# The resizer counts antenna diodes as fanout, and sign-off does not: the round of run margin_eco
# split 18 nets that sign-off had passed, and one of its new buffers drove 299 fF once routed.
# The diodes are off their nets from before the parasitics are read until the nets are routed
# globally.
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(EDGE_DIODE_CELL)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend diodes $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
utl::info FLW 995 "[expr {[llength $diodes] / 2}] antenna diodes taken off their nets for the repair"

# A net that the repair changes loses its extracted parasitics and is estimated again. With no
# estimate in force the resizer fell back to wire-load models (EST-0027), that is to no wire at
# all: the ECO round of the release run read +0.013 ns after its repair, and sign-off -1.591 ns.
# With the placement estimate at the flow's wire capacitance the round of run rel_eco read
# +0.007 ns after its repair and -1.168 ns once routed and extracted: on release 1.0's routed top
# the 207 nets over 20 fF on paths within 0.3 ns of failing had a median of 1.62 times the
# estimate's capacitance in extraction. The round estimates changed nets with that factor on top.
set ::env(TOP_WIRE_CAP_FACTOR) [expr {$::env(TOP_WIRE_CAP_FACTOR) * $::env(TOP_ECO_WIRE_CAP_SCALE)}]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach {corner file} [list slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef] {
  if {![file isfile $file]} { utl::error FLW 990 "missing parasitics $file" }
  log_cmd read_spef -corner $corner $file
}
eco_report "before"

# CLOSING ROUNDS
# From round TOP_ECO_ROUNDS on, the build runs closing rounds until one finds nothing to repair
# (top.mk). Such a round writes a mark and stops here: its source is the build's result, read on
# the same extraction that sign-off makes of it. A pin that only a macro drives cannot be
# repaired here and is not counted (FLW-0944).
if {$::env(TOP_ECO_CLOSING)} {
  source $::env(TOP_DIR)/limit_pins.tcl
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set repairable 0
  foreach {kind name} [over_limit_pins 0] {
    if {($kind eq "slew" && [macro_input $name] ne "") || [driver_of $kind $name] ne ""} { incr repairable }
  }
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
  utl::info FLW 939 "closing round: setup $setup ns, hold $hold ns, $repairable pins over a slew or capacitance limit to repair, $fanout over fanout"
  if {$setup >= 0 && $hold >= 0 && $repairable == 0 && $fanout == 0} {
    set mark [open $::env(RESULTS_DIR)/eco_nothing_to_repair w]
    puts $mark "setup $setup hold $hold"
    close $mark
    utl::info FLW 938 "nothing to repair: the round's source is the result"
    exit 0
  }
}

global_route -start_incremental
source $::env(TOP_DIR)/clock_fanout.tcl
# HOLD ON INPUT-PORT PATHS
# The resizer inserted nothing on the one hold miss of the build at 3c9fe8d, s_axi_rready into
# u_axi_regs.state[0] (0 buffers through three rounds). Input-port paths under a floor above the
# repair's margin get a delay cell ahead of their endpoint, where setup leaves a nanosecond. They
# are read before any repair, on sign-off's parasitics: on that build's round-3 database the path
# read +0.020 ns here, and +0.126 ns once repair_timing -hold had run (no cell changed), because
# the repair estimates an input port's net again (s_axi_rready: 198 fF against 44 fF extracted).
# The round read +0.098 ns after its repair and inserted the cell by 2 ps. The remaining 0.030 ns
# against sign-off's -0.010 ns is the input delays' reference register: the flow's constraints
# carry the one chosen when they were first written, and sign-off chooses it again on the final
# database (u_axi_regs.set_notch_first[23] against set_phase[27], 1.564 and 1.534 ns at fast).
set port_holds 0
set port_hold_pins {}
# The paths are read before any cell goes in: an insertion frees them (a crash on the second path).
foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $::env(TOP_ECO_PORT_HOLD_FLOOR) \
    -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set start [get_full_name [get_property $path startpoint]]
  # Data pins only: scan and test ports are free here and held by case analysis at sign-off.
  if {[get_property $endpoint lib_pin_name] ne "D" || [string match {scan_*} $start] || $start eq "test_mode"} continue
  lappend port_hold_pins $endpoint $start [get_property $path slack]
}
foreach {endpoint start slack} $port_hold_pins {
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
  if {$setup eq "" || $setup < 1.0} {
    utl::warn FLW 977 "hold at [get_full_name $endpoint] left: setup slack $setup"
    continue
  }
  insert_buffer -buffer_cell $::env(TOP_ECO_PORT_HOLD_CELL) -load_pins $endpoint -buffer_name port_hold
  utl::info FLW 978 "delay cell ahead of [get_full_name $endpoint] (hold $slack ns from $start)"
  incr port_holds
}
# Every net that the round changes is routed again, and rerouted nets came out longer than their
# estimate: with the global-route stage's margins and free buffering the round of run margin_eco
# changed 317 instances, routed 740 nets again and took setup from -0.048 to -0.455 ns. Untouched
# nets carry sign-off's own parasitics here, so the margins are small, and setup is repaired by
# sizing and pin swaps alone.
log_cmd repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN) -verbose
source $::env(TOP_DIR)/size_over_limit.tcl

# LONG NETS ON NEAR-CRITICAL PATHS, CLOSING ROUNDS
# A net whose driver or load the repair changes is routed again, and a long one can come out
# anywhere around the banks: net13684 (place13685, an sg13g2_buf_8 below bank pair 1, into seven
# loads beside and above bank pair 2) read 321, 420, 565 and 375 fF of wire at sign-off's
# extraction of the base and rounds 1 to 3 (in round 2 with none of its cells changed), and 591 fF
# after a trial round 4 whose repair sized one of its loads up, place13679 (round's own
# extraction: setup -0.130 ns before the round, +0.024 ns estimated, -0.539 ns routed). In the closing rounds the cells on such nets
# stay as they are and the repair works on the rest of the path, so that the rounds converge. The
# limits above are fixed first, on every net.
set kept_cells {}
set kept_nets {}
if {$::env(TOP_ECO_CLOSING)} {
  set kept [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(TOP_ECO_KEEP_SLACK) \
      -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $kept [get_full_name $net]]} continue
      if {[$net wire_capacitance [sta::cmd_scene] max] > $::env(TOP_ECO_KEEP_WIRE_CAP) * 1e-15} {
        dict set kept [get_full_name $net] 1
        lappend kept_nets $net
        foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
          if {[get_property $cell ref_name] ne $::env(EDGE_DIODE_CELL)} { lappend kept_cells $cell }
        }
      }
    }
  }
  set kept_cells [lsort -unique $kept_cells]
  # The cells only: with the nets marked too, the incremental global route of the repair lost a
  # kept net's segments (GRT-0703) on the first move.
  if {[llength $kept_cells]} { set_dont_touch $kept_cells }
  utl::info FLW 940 "[llength $kept_nets] nets over $::env(TOP_ECO_KEEP_WIRE_CAP) fF of wire on paths under $::env(TOP_ECO_KEEP_SLACK) ns kept with their [llength $kept_cells] cells"
}
# No round removes buffers: that joins two routed nets into one to route again, and the repair's
# incremental global route then found no segment at a pin of the joined net (GRT-0703), with the
# kept cells of a closing round and in a first round alike.
set setup_args $::env(TOP_ECO_SETUP_ARGS)
lappend setup_args -skip_buffer_removal
repair_timing_helper -setup {*}$setup_args
repair_timing_helper -hold
if {[llength $kept_cells]} { unset_dont_touch $kept_cells }

eco_report "after repair"

# RESET REMOVAL IN SHIFT
# In shift mode the reset ports are timed from the mean clock arrival of the port registers, and
# the reset synchronizers are clocked up to 0.25 ns after it, so their removal at the fast corner
# missed by up to 0.1 ns (top-build-4). The flow repairs the functional mode only, so one delay
# cell, about 0.23 ns at the fast corner, goes ahead of the synchronizer's reset pins. In the
# functional mode the reset ports are bounded by a maximum delay of a period. The core's
# synchronizer samples rst_n at its first stage's data input, whose hold shift mode times in the
# same way (-0.114 ns at slow on round 5 of the twelfth pass), so that input gets the cell too.
foreach synchronizer {u_axi_reset} {
  if {[llength [get_cells -quiet ${synchronizer}_removal_delay*]]} continue
  set loads [get_pins -of_objects [get_cells $synchronizer.stages*] -filter "name == RESET_B"]
  if {![llength $loads]} { utl::error FLW 994 "no reset pins found in $synchronizer" }
  set net [get_nets -of_objects [lindex $loads 0]]
  insert_buffer -buffer_cell $::env(TOP_RESET_DELAY_CELL) -net $net -load_pins $loads \
    -buffer_name ${synchronizer}_removal_delay -net_name ${synchronizer}_removal
  utl::info FLW 993 "delay cell ahead of [llength $loads] reset pins of $synchronizer"
}
if {![llength [get_cells -quiet u_core_reset_input_delay*]]} {
  set loads {}
  foreach cell [get_cells u_core_reset.stages*] {
    if {[string match {*stages\[0\]*} [get_full_name $cell]]} {
      lappend loads {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {[llength $loads] != 1} { utl::error FLW 957 "no data pin found on u_core_reset's first stage" }
  insert_buffer -buffer_cell $::env(TOP_RESET_DELAY_CELL) -net [get_nets -of_objects $loads] -load_pins $loads \
    -buffer_name u_core_reset_input_delay -net_name u_core_reset_input
  utl::info FLW 958 "delay cell ahead of u_core_reset's first stage"
}

# Legalize only what the repair added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} continue
  if {[lindex [dict get $before_inst $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of the nets whose pins changed or moved
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne \
      [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach it [$net getITerms] {
      if {[dict exists $moved [[$it getInst] getName]]} { set touched 1; break }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 991 "[dict size $moved] instances new, resized or moved; wires of $rerouted nets taken off"

# Diodes of the nets routed again rejoin them while the global router still follows the database,
# so that their new guides reach the diodes. The rest rejoin their nets once it is done, so that
# those nets keep their routes. Removing diodes here left the antenna repair with a dangling
# instance (a crash in its diode placement).
# A net that the repair removed with its buffer (RSZ-0059; round 2 of the build at 3c9fe8d stopped
# on net17785 here) was merged into the net on the buffer's other side: its diode joins the net
# that now holds the pins it had before the round.
proc merged_net {block pins} {
  foreach pin $pins {
    set cut [string last / $pin]
    if {$cut < 0} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
set later {}
set rejoined 0
set merged 0
foreach {iterm name} $diodes {
  set net [$block findNet $name]
  if {$net eq "NULL" && [dict exists $before_net $name]} {
    set net [merged_net $block [dict get $before_net $name]]
    if {$net ne "NULL"} {
      utl::info FLW 983 "antenna diode of removed net $name joins [$net getName]"
      incr merged
    }
  }
  if {$net eq "NULL"} { utl::error FLW 997 "net $name of an antenna diode is gone" }
  if {[$net getWire] ne "NULL"} {
    lappend later $iterm $net
  } else {
    $iterm connect $net
    incr rejoined
  }
}
global_route -end_incremental
foreach {iterm net} $later { $iterm connect $net }
utl::info FLW 996 "antenna diodes back on their nets: [expr {[llength $later] / 2}] with their routes, $rejoined routed again ($merged on merged nets)"


set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend route_args -or_seed $::env(OR_SEED) }
log_cmd detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
if {![design_is_routed]} { utl::error FLW 992 "unrouted nets after the ECO" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# The round's outcome at the slow corner, extracted as sign-off extracts (the kit's rules, the
# kit's cut resistances, capacitance scaled by 1.12): on release 1.0's routed top this read
# -0.793 ns, TNS -25.508 ns, as sign-off's extraction did. For the log only; sign-off judges.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_4_eco_slow.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_slow.spef
puts "ECO after route, extracted at slow"
report_worst_slack -max -digits 3
report_tns -digits 3

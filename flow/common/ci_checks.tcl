source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "CI FAIL: $message"
}

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, with the test controls held by case analysis.
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
if {[catch {tee -variable sdc_log [list read_sdc $::env(CI_SDC)]} message]} {
  fail "$::env(CI_SDC) does not read: $message"
} else {
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$::env(CI_SDC): $line"
    }
  }
}

# Every endpoint constrained, and no missing clock, loop or second clock.
tee -variable setup_log -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] is not inside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
# Every supply pin is on a supply net, and each supply net reaches its block pins.
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      fail "[$inst getName]/[[$pin getMTerm] getName] is on no supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "check_power_grid [$net getName]: $message"
  }
}

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

if {[llength $failures]} {
  puts "CI: [llength $failures] findings in $::env(CI_DATABASE) with $::env(CI_SDC)"
  exit 1
}
puts "CI: $::env(CI_DATABASE) with $::env(CI_SDC) is clean"

# PAIR LABELS
# Each pair of banks has its own logic: request, read, output and sum registers, the clock gate,
# the shared adder and the lane select. Flat synthesis names only the registers, so a logic cell
# belongs to pair P when every register, bank and clock gate that its output reaches through logic
# belongs to pair P. Sets members (cell name -> instance and pair), strips (pair -> the boxes of its
# two banks, in database units) and passes. Sourced by pair_cells.tcl and
# scripts/pair_strips_report.tcl.
set block [ord::get_db_block]

proc pair_of_name {name} {
  if {[regexp {^u_bank_array\.g_pair\\?\[(\d)\\?\]\.u_pair\.} $name -> pair]} {
    return $pair
  }
  return ""
}

# Sinks: a sequential cell, macro or clock gate is in pair P by its name, else in no pair (X).
# Logic cells take the union of the labels of the cells that their outputs drive.
set label [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isSequential] || [string match *lgcp* [$master getName]]} {
    set pair [pair_of_name $name]
    dict set label $name [expr {$pair eq "" ? "X" : $pair}]
  } elseif {[$master isCore] && ![string match *tie* [$master getName]] && ![string match *fill* [$master getName]] && ![string match *tap* [$master getName]]} {
    lappend logic $inst
  }
}
# Backward propagation from the sinks to a fixed point (the logic has no loops).
set changed 1
set passes 0
while {$changed} {
  set changed 0
  incr passes
  foreach inst $logic {
    set name [$inst getName]
    set labels {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} { lappend labels X }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set sink_name [[$sink getInst] getName]
        if {[dict exists $label $sink_name]} {
          lappend labels {*}[dict get $label $sink_name]
        } else {
          lappend labels ?
        }
      }
    }
    set labels [lsort -unique $labels]
    if {[lsearch -exact $labels ?] >= 0} continue
    if {![dict exists $label $name] || [dict get $label $name] ne $labels} {
      dict set label $name $labels
      set changed 1
    }
  }
  if {$passes > 200} { error "pair labels did not settle after 200 passes" }
}

# Strips: the rows between the two banks of each pair
set bank_master $::env(TOP_BANK_MASTER)
set strips [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set pair [pair_of_name [$inst getName]]
  set box [$inst getBBox]
  dict lappend strips $pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set members [dict create]
foreach inst [concat $logic [$block getInsts]] {
  set name [$inst getName]
  if {[$inst isFixed] || ![dict exists $label $name]} continue
  set labels [dict get $label $name]
  if {[llength $labels] == 1 && $labels ne "X"} {
    dict set members $name [list $inst $labels]
  }
}

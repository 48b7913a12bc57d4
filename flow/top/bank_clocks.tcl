# BANK CLOCKS ON THE REGISTER TREE
# Each bank's clock pin joins the leaf net of its own gated tree that ends nearest to it and
# still has room under the fanout limit, so the bank is clocked with the registers around it.
set block [ord::get_db_block]

proc clock_leaves {net} {
  set leaves {}
  set flops 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set leaves [concat $leaves [clock_leaves [[$inst findITerm X] getNet]]]
    } else {
      incr flops
    }
  }
  if {$flops} { lappend leaves $net }
  return $leaves
}

foreach {bank net_name} $::top_bank_clocks {
  set pin [[$block findInst $bank] findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set leaves [clock_leaves [$block findNet $net_name]]
  if {[info exists ::top_gate_copies] && [dict exists $::top_gate_copies $net_name]} {
    foreach copy [dict get $::top_gate_copies $net_name] {
      set leaves [concat $leaves [clock_leaves [$block findNet $copy]]]
    }
  }
  foreach leaf $leaves {
    if {[llength [$leaf getITerms]] > 8} continue
    set distance ""
    foreach load [$leaf getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] found x y
      set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq "" || $reach < $distance} { set distance $reach }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "no leaf of $net_name has room for $bank"
  }
  $pin connect $best
  utl::info FLW 963 [format "%s clocked from %s, %.1f um from its nearest register" $bank [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

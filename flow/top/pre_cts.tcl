# MACRO CLOCKS OFF THE TREE
# The tree builder puts macros on a tree of their own and balances it to the lanes' largest
# insertion delay, with chains of delay buffers in front of every clock gate. The banks' and the
# lanes' clock pins therefore leave their nets here, so that the tree covers the registers and
# gates alone. post_cts.tcl hangs the banks on the leaves of their own gated trees and gives the
# lanes a branch of their own from the root.
set ::top_bank_clocks {}
set ::top_lane_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_BANK_MASTER)} {
    set pin [$inst findITerm A_CLK]
    lappend ::top_bank_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  } elseif {$master eq "mda_lane"} {
    set pin [$inst findITerm clk]
    lappend ::top_lane_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
utl::info FLW 961 "[expr {[llength $::top_bank_clocks] / 2}] bank and\
  [expr {[llength $::top_lane_clocks] / 2}] lane clock pins taken off their nets"
if {$::env(TOP_CLOCK_TRUNK)} {
  source $::env(TOP_DIR)/clock_trunk.tcl
}

source $::env(TOP_DIR)/reset_tree.tcl

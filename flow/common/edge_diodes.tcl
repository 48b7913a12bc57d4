# DIODES AT THE BLOCK EDGE
# The abstract of a hardened block carries no antenna areas, so the router of the level above
# sees neither the gates behind a block's input pins nor the gates that a block's output
# drives. A diode beside each such gate protects it whatever the other level's wiring does.
# A block level covers its own input ports; a level that places hardened blocks lists their
# masters in EDGE_DIODE_BLOCKS and covers the gates that their outputs drive.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(EDGE_DIODE_CELL)]
if {$diode_master eq "NULL"} {
  utl::error FLW 951 "no master $::env(EDGE_DIODE_CELL)"
}
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
}

# nets that cross the edge
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
set hardened [expr {[info exists ::env(EDGE_DIODE_BLOCKS)] ? $::env(EDGE_DIODE_BLOCKS) : {}}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened} continue
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
}

# one diode beside each gate on them, the nets taken in the order of their names: sorted as
# handles, their order followed the addresses of one session, so the diodes' names and places,
# and the layout after them, changed from build to build (lane-build runs 5_1_grt of identical
# 4_cts databases differed in 318 DEF lines, all edge diodes, and were equal with address
# randomization off)
set added 0
foreach name [lsort -unique [lmap net $nets {$net getName}]] {
  set net [$block findNet $name]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set gate [$pin getInst]
    if {[[$gate getMaster] isBlock] || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set diode [odb::dbInst_create $block $diode_master "edge_diode_$added"]
    [$diode findITerm $diode_pin] connect $net
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 952 "$added edge diodes added"

detailed_placement
check_placement -verbose
global_connect

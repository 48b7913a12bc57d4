# DIODES AT THE LANE INPUTS
# The lane's abstract carries no antenna areas, so the router cannot see the gates behind its
# input pins. Each net into a lane gets a diode placed at the pin, which detailed placement moves
# to the nearest row beside the lane's edge. The gates that the lanes drive get theirs from
# edge_diodes.tcl.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(EDGE_DIODE_CELL)]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
}
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(EDGE_DIODE_BLOCKS)} continue
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set diode [odb::dbInst_create $block $diode_master "lane_input_diode_$added"]
    [$diode findITerm $diode_pin] connect [$pin getNet]
    lassign [$pin getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 966 "$added diodes at the lanes' input pins"

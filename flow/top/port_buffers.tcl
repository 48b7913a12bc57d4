# PORT BUFFERS
# Ports that synthesis saw unread or tied (the top's scan chain ends, which are stitched after
# placement, and test_mode, which the flow's constraints hold by case analysis) have no port
# buffer. Each port that is wired to logic gets one beside its pin. Clock ports are left to the
# tree and constant outputs to their tie cells. A port whose only load is a hold delay cell, itself
# a buffer, gets none: in top-build-2 the 64 such buffers beside each pair of lanes' stream pins
# crowded the strip between the die edge and the lanes, where global routing overflowed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
  if {[$bterm getName] in $clock_ports} continue
  set buffered 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]] && [llength [$net getITerms]] == 1} { set buffered 1 }
    if {[string match sg13g2_dlygate* [$master getName]] && [llength [$net getITerms]] == 1} { set buffered 1 }
    if {[string match sg13g2_tie* [$master getName]]} { set buffered 1 }
  }
  if {$buffered} continue

  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[regsub -all {\W} [$bterm getName] _]"]
  set port_net [odb::dbNet_create $block "port_net_[regsub -all {\W} [$bterm getName] _]"]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 967 "$added port buffers added"

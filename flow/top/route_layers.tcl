# Every signal that crosses a bank row has to climb through the columns beside the banks on
# Metal2, Metal4 or TopMetal1, or over the banks on TopMetal1, and then turn into the strips
# between the banks on Metal3 or Metal5, so the top leaves those layers more of their tracks
# than the lane does. The hold delay cells crowd the strips along the bank pins, which Metal3
# and Metal5 serve.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) 0.3
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# TopMetal1's tracks stand 2.28 um apart, but a wire is 1.64 um wide and needs 1.64 um of space,
# so only two tracks in three can carry wires side by side. With an adjustment of 0.15 the
# global router filled them, and the detailed route of top-build-4 had 900 TopMetal1 spacing
# and short markers by its ninth iteration.
set_global_routing_layer_adjustment TopMetal1 0.40

# OVER THE BANKS
# A bank's own obstructions on Metal2 to Metal4 leave narrow gaps between its internal shapes.
# The global router gives them no tracks, but the detailed router took them for detours straight
# over the bank and met the bank's shapes and the Metal5 straps above: 3,700 shorts over the
# banks by the fifth iteration of top-build-4's detailed route, on nets whose guides ran round
# through the columns. The banks are blocked on those layers but for a band along the pin edge,
# where the pins are reached.
set pin_band 2.0
set tech [ord::get_db_tech]
set blocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BANK_MASTER)} continue
  set box [$inst getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  if {[$inst getOrient] eq "MX"} {
    set top [expr {$top - [ord::microns_to_dbu $pin_band]}]
  } else {
    set bottom [expr {$bottom + [ord::microns_to_dbu $pin_band]}]
  }
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] [$box xMin] $bottom [$box xMax] $top
  }
  incr blocked
}
utl::info FLW 988 "$blocked banks blocked on Metal2 to Metal4 for routing"

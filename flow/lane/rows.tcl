# ROWS AROUND THE SRAMS
# Rows are cut under each SRAM and its halo, and stubs narrower than 20 um beside the row of
# SRAMs are dropped, so no cell lands between them.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20

# SRAM PIN BAND
# Below each SRAM's halo the placer may fill only half of a band, to keep room for the hold
# delay cells of its inputs close to the pins.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top [expr {[$box yMin] / double($unit) - $halo_y}]
  create_blockage -region [list [expr {[$box xMin] / double($unit)}] [expr {$top - $::env(SRAM_PIN_BAND)}] \
    [expr {[$box xMax] / double($unit)}] $top] -max_density 50
}

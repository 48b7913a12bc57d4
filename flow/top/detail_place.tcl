# HOLD CELL BANDS
# The bands along the bank pins hold the global placer to half density there. The detailed
# placer takes a partial blockage as a hard one and would empty the bands, leaving no room for
# the bank inputs' hold delay cells, so the bands turn soft once global placement is done.
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100 && ![$blockage isSoft]} {
    $blockage setSoft
    incr softened
  }
}
utl::info FLW 964 "$softened partial blockages made soft for detailed placement"

# The placement check fails a mirrored bank (DPL-0011) when a cell touches its pin edge, so the
# row along that edge stays empty.
set row_height 3.78
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BANK_MASTER) || [$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  set edge [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list [ord::dbu_to_microns [$box xMin]] $edge [ord::dbu_to_microns [$box xMax]] \
    [expr {$edge + $row_height}]]
}

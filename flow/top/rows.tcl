# Rows stop 6 sites short of either side of a lane or bank, so that no cell sits against a
# macro's edge pins. TOP_ROW_HALO_Y also takes out the rows that touch a macro's top or bottom
# edge: a bank's pin edge carries Metal1 within 0.2 um of its outline, which the cells' rails
# and the Metal1 followpins of an abutting row reach.
cut_rows -halo_width_x 2.88 -halo_width_y $::env(TOP_ROW_HALO_Y)

# OUTER BANK EDGES
# A bank's outer edge, away from its pins, faces the rows between pairs, which the halo above
# leaves whole. A cell in the row next to that edge and beside the bank's corner brought its
# NWell within 1.8 um of the bank's own (NW.b1, six markers at the bank corners in top-build-4).
# Those rows are cut across the bank's width and the side halos as well.
set block [ord::get_db_block]
set halo_x [ord::microns_to_dbu 2.88]
set band [ord::microns_to_dbu $::env(TOP_BANK_OUTER_HALO)]
set cut 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::env(TOP_BANK_MASTER)} continue
  set box [$bank getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  if {[$bank getOrient] eq "MX"} {
    set low [expr {[$box yMin] - $band}]
    set high [$box yMin]
  } else {
    set low [$box yMax]
    set high [expr {[$box yMax] + $band}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $low || [$row_box yMin] >= $high} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set before [expr {($left - $x) / $pitch}]
    if {$before > 0} {
      odb::dbRow_create $block ${name}_a $site $x $y $orient HORIZONTAL $before $pitch
    }
    set start [expr {($right - $x + $pitch - 1) / $pitch}]
    if {$start < $sites} {
      odb::dbRow_create $block ${name}_b $site [expr {$x + $start * $pitch}] $y $orient HORIZONTAL \
        [expr {$sites - $start}] $pitch
    }
    incr cut
  }
}
utl::info FLW 989 "$cut rows cut along the banks' outer edges"

# CLOCK GATES BY REGION
# A gate's registers stand where global placement put them, often on both sides of a bank, and a
# gated net that joins them is routed round the bank. Each gate therefore gets a copy in every
# trunk group (strip half, column segment, control area) that holds some of its registers, with
# the same enable and test inputs, and drives only the registers of its own group. The gate and
# its copies stand at their registers' centroids, so that every gated tree stays inside one group.
# ::top_gate_copies maps each gated net to the nets of its copies, for the banks' clock pins.
set ::top_gate_copies [dict create]
set copy_count 0
set gate_count 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set by_group [dict create]
  foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] found x y
    dict lappend by_group [group_of [microns $x] [microns $y]] $pin
  }
  if {![dict size $by_group]} continue
  incr gate_count
  # The largest group keeps the gate itself.
  set groups [lsort -command {apply {{a b} {
    expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}
  }}} [lmap {group pins} $by_group {list $group $pins}]]
  set index 0
  foreach entry $groups {
    lassign $entry group pins
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $pins])}]
    set y [expr {round($sum_y / [llength $pins])}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name "clk_gate_copy_$copy_count"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach term {CLK GATE SCE} {
        set source [[$gate findITerm $term] getNet]
        if {$source ne "NULL"} { [$copy findITerm $term] connect $source }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      $copy setSourceType TIMING
      dict lappend ::top_gate_copies [$gated getName] [$net getName]
      incr copy_count
    }
    incr index
  }
}
utl::info FLW 985 "$gate_count clock gates: $copy_count copies, one a trunk group that holds some of a gate's registers"

# A gate that clocks other gates is grouped by their places when it comes first, before they
# move. Every gated net must end inside one group.
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set seen [dict create]
  foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] found x y
    dict set seen [group_of [microns $x] [microns $y]] 1
  }
  if {[dict size $seen] > 1} {
    utl::error FLW 984 "[$gate getName] clocks registers in [join [dict keys $seen] {, }]"
  }
}

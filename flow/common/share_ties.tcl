# SHARED TIE CELLS
# The tie repair of the floorplan gives every constant pin a tie cell of its own, over a
# thousand in a lane (flops without a reset, SRAM test and mask pins). Once the cells are
# placed, neighbouring loads share one tie: up to the Liberty fanout limit of 8, within 40 um.
set block [ord::get_db_block]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set kept 0
set removed 0

foreach kind $::env(SHARED_TIE_CELLS) {
  # ties with one load and no port
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kind} continue
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap pin [$inst getITerms] {$pin isOutputSignal}] 1]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set sinks [lsearch -all -inline -not -exact [lmap pin [$net getITerms] {expr {[$pin getInst] eq $inst ? "" : $pin}}] ""]
    if {[llength $sinks] != 1} continue
    lassign [[lindex $sinks 0] getAvgXY] found x y
    lappend loads [list [expr {$y / $reach}] $x $y [lindex $sinks 0] $inst $net]
  }

  # Loads are taken band by band, left to right, eight to a tie.
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set cluster {}
  foreach entry [concat $loads [list {}]] {
    if {[llength $cluster]} {
      lassign [lindex $cluster 0] band first_x first_y
      set full [expr {[llength $cluster] == 8 || ![llength $entry]}]
      if {!$full} {
        lassign $entry band x y
        set full [expr {abs($x - $first_x) + abs($y - $first_y) > $reach}]
      }
      if {$full} {
        lassign [lindex $cluster 0] band x y load keeper shared
        set sum_x 0
        set sum_y 0
        foreach member $cluster {
          lassign $member band x y load tie net
          incr sum_x $x
          incr sum_y $y
          if {$tie eq $keeper} continue
          $load disconnect
          $load connect $shared
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          incr removed
        }
        $keeper setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $keeper setPlacementStatus PLACED
        incr kept
        set cluster {}
      }
    }
    if {[llength $entry]} { lappend cluster $entry }
  }
}
utl::info FLW 931 "Tie cells shared: $kept kept, $removed removed"

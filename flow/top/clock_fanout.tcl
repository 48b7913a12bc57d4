# CLOCK FANOUT
# The tree builder's latency balancer hangs up to 18 sinks on one delay buffer, and repair leaves
# clock nets alone, while the library allows a fanout of 8. A clock net with more loads is split
# into groups of at most 8 by position, and each group after the one nearest the driver gets a
# copy of the driving buffer, so that its arrival stays as it was. A driver that is not a buffer
# keeps its first group and drives a new buffer for each other group. The new loads upstream are
# split again in the next pass.
set block [ord::get_db_block]
set fanout_limit 8
set split_buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_CELL)]
set split_count 0

proc clock_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  return $loads
}

proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  return [list $x $y]
}

for {set pass 0} {$pass < 6} {incr pass} {
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {[llength [clock_loads $net]] > $fanout_limit} { lappend wide $net }
  }
  if {![llength $wide]} break

  foreach net $wide {
    set loads [clock_loads $net]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }

    # Loads in order along the net's longer side
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [pin_xy $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap pin $loads {list $pin [lindex [pin_xy $pin] $axis]}]]
    set groups {}
    set size [expr {int(ceil([llength $ordered] / double(int(ceil([llength $ordered] / double($fanout_limit))))))}]
    for {set start 0} {$start < [llength $ordered]} {incr start $size} {
      lappend groups [lmap entry [lrange $ordered $start [expr {$start + $size - 1}]] {lindex $entry 0}]
    }

    # The group nearest the driver stays on the net
    set keep 0
    if {$driver ne ""} {
      lassign [$driver getLocation] driver_x driver_y
      set best ""
      set index 0
      foreach group $groups {
        foreach pin $group {
          lassign [pin_xy $pin] x y
          set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
          if {$best eq "" || $reach < $best} {
            set best $reach
            set keep $index
          }
        }
        incr index
      }
    }

    set is_buffer [expr {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]}]
    set index 0
    foreach group $groups {
      if {$index == $keep} {
        incr index
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [pin_xy $pin] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "clk_split_$split_count"
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      if {$is_buffer} {
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
      } else {
        set copy [odb::dbInst_create $block $split_buffer $name]
        [$copy findITerm A] connect $net
      }
      [$copy findITerm X] connect $branch
      foreach pin $group {
        $pin disconnect
        $pin connect $branch
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      $copy setSourceType TIMING
      incr split_count
      incr index
    }
  }
}
set left 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [llength [clock_loads $net]] > $fanout_limit} { incr left }
}
if {$left} {
  utl::error FLW 987 "$left clock nets still over a fanout of $fanout_limit"
}
utl::info FLW 986 "$split_count buffers added to hold every clock net to a fanout of $fanout_limit"

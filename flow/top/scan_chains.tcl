# SCAN CHAINS
# The top's own chains are stitched by location once the cells are placed, each on one clock
# (TOP_SCAN_CHAINS: scan bit and clock port). The other scan bits pass the lanes' chains through
# and are left as they are. A clock's flops are cut into one band along the bottom edge for each
# of its chains, and a chain runs up through one half of its band and back down the other.
set block [ord::get_db_block]

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
}

# The clock port that reaches a flop, back through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Flops by clock, as {x y inst}
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend flops [clock_port $inst] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set chains [dict create]
foreach {bit clock} $::env(TOP_SCAN_CHAINS) {
  dict lappend chains $clock $bit
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 951 "[llength [dict get $flops $clock]] scan flops on '$clock' have no chain"
  }
}

dict for {clock bits} $chains {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set total [llength $members]
  set first 0
  for {set band 0} {$band < [llength $bits]} {incr band} {
    set bit [lindex $bits $band]
    set last [expr {($band + 1) * $total / [llength $bits] - 1}]
    set chain [lrange $members $first $last]
    set first [expr {$last + 1}]
    set half [expr {[llength $chain] / 2}]
    set path [concat \
      [lsort -integer -index 1 [lrange $chain 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $chain $half end]]]
    set path [lmap entry $path {lindex $entry 2}]

    # A chain never ends on a synchronizer's first stage.
    if {[string match $::env(SCAN_NO_TAIL) [[lindex $path end] getName]]} {
      set path [concat [lrange $path 0 end-2] [lindex $path end] [lindex $path end-1]]
    }

    # head: the scan_in net, or the output of the port buffer on it
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$bterm getName]]
      $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        set net [[output_pin $buffer] getNet]
      }
    }

    set index 0
    foreach inst $path {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
      $scan_data connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${bit}_$index"]
        $q connect $net
      }
      incr index
    }

    # tail: the scan_out port, or the input of the port buffer in front of it
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set port_net [$bterm getNet]
    set driver ""
    if {$port_net ne "NULL"} {
      foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
    }
    if {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      set pin [$driver findITerm A]
      set constant [$pin getNet]
      $pin disconnect
      $pin connect $net
    } else {
      set constant $port_net
      $bterm disconnect
      $bterm connect $net
    }

    # The constant that drove the port before goes, with its tie cell if nothing else uses it.
    if {$constant ne "NULL"} {
      foreach pin [$constant getITerms] {
        if {[$pin isOutputSignal] && [llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
          odb::dbInst_destroy [$pin getInst]
        }
      }
      if {![llength [$constant getITerms]] && ![llength [$constant getBTerms]]} {
        odb::dbNet_destroy $constant
      }
    }
    utl::info FLW 952 "Chain $bit on $clock: [llength $path] flops"
  }
}

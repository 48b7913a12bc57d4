# PAIR CONES AND THEIR PLACEMENT
# For each pair of banks, its registers and the logic that only they read: found backwards from
# the inputs of every register and bank through combinational cells to registers, banks and
# ports; a cell that reaches registers of more than one pair, or any register outside the pairs,
# belongs to none. Writes one line a cell: name, pair, x and y of its centre in um.
# Run in an OpenROAD session of the flow (make ... run RUN_SCRIPT=...) with CONE_DATABASE and
# CONE_OUTPUT set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CONE_DATABASE) 2_floorplan.sdc
set block [ord::get_db_block]

proc cone_sequential {master} {
  if {[$master isBlock]} { return 1 }
  set name [$master getName]
  return [expr {[string match sg13g2_*df* $name] || [string match sg13g2_*lgcp* $name] ||
                [string match sg13g2_dl* $name] || [string match sg13g2_sdl* $name]}]
}
proc cone_group {name} {
  if {[regexp {g_pair\\?\[(\d+)\\?\]} $name -> pair]} { return $pair }
  return other
}

set roots [dict create]
foreach inst [$block getInsts] {
  if {[cone_sequential [$inst getMaster]]} { dict lappend roots [cone_group [$inst getName]] $inst }
}
set groups [dict create]
foreach group [dict keys $roots] {
  set seen [dict create]
  set queue {}
  foreach inst [dict get $roots $group] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} continue
      lappend queue $iterm
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach iterm $queue {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[cone_sequential [$inst getMaster]]} continue
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach input [$inst getITerms] { if {[$input isInputSignal]} { lappend next $input } }
      }
    }
    set queue $next
  }
  foreach name [dict keys $seen] { dict lappend groups $name $group }
}
set out [open $::env(CONE_OUTPUT) w]
set count 0
proc cone_write {out inst pair} {
  set box [$inst getBBox]
  puts $out [format "%s %s %.1f %.1f" [$inst getName] $pair \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach pair {0 1 2 3} {
  foreach inst [dict get $roots $pair] {
    if {[[$inst getMaster] isBlock]} continue
    cone_write $out $inst $pair
    incr count
  }
}
dict for {name list} $groups {
  set list [lsort -unique $list]
  if {[llength $list] == 1 && [lindex $list 0] ne "other"} {
    cone_write $out [$block findInst $name] [lindex $list 0]
    incr count
  }
}
close $out
if {!$count} { utl::error FLW 950 "no cells of any pair found" }
utl::info FLW 951 "$count cells of the pairs written to $::env(CONE_OUTPUT)"

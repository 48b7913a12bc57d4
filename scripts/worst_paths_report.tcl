# The top's worst setup paths at the slow corner, with each cell's place and each driven net's wire
# capacitance: on placement parasitics, or on a SPEF when one is given.
#   REPORT_DB=<odb> REPORT_SDC=<sdc> [REPORT_SPEF=<spef>] openroad -no_init -exit scripts/worst_paths_report.tcl
foreach name {REPORT_DB REPORT_SDC} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $root/build/top/lane_abstract/mda_lane_slow.lib
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  set ::env(FLOW_COMMON) $root/flow/common
  set ::env(TOP_WIRE_CAP_FACTOR) 1.44
  source $root/flow/top/layer_rc.tcl
  estimate_parasitics -placement
}
proc place_of {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return "(register)" }
  set box [$inst getBBox]
  return [format "(%.0f,%.0f)" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
report_worst_slack -max
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set under 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack > 0.3} break
  incr under
  if {$under > 25} continue
  puts "PATH slack $slack [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cap ""
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      if {$net ne ""} { set cap [format "%.0f fF" [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]] }
    }
    puts [format "   %-60s %8.3f %s %s" [get_full_name $pin] [get_property $point arrival] \
      [place_of [get_name [get_cells -of_objects $pin]]] $cap]
  }
}
puts "paths under 0.3 ns (of the first 400 endpoints): $under"

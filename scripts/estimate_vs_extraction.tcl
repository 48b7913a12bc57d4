# WIRE CAPACITANCE: EXTRACTION AGAINST THE PLACEMENT ESTIMATE
# For every net driven on the worst setup paths (100 endpoints within COMPARE_SLACK ns of
# failing), writes report_net under the extraction COMPARE_SPEF and again under the flow's
# placement estimate. scripts/estimate_vs_extraction.py sums up the file. Run in an OpenROAD
# session of the flow with one corner loaded; COMPARE_DATABASE, COMPARE_SPEF, COMPARE_OUTPUT set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(COMPARE_DATABASE) 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)
set drivers [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $::env(COMPARE_SLACK)] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { dict set drivers [get_full_name $pin] $pin }
  }
}
if {![dict size $drivers]} { utl::error FLW 952 "no paths within $::env(COMPARE_SLACK) ns" }
set out [open $::env(COMPARE_OUTPUT) w]
proc compare_dump {tag} {
  global drivers out
  dict for {name pin} $drivers {
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 4 [string map {"[" "\\[" "]" "\\]"} [get_full_name $net]]
    puts $out "$tag $name"
    puts $out [sta::redirect_string_end]
  }
}
compare_dump EXTRACTED
estimate_parasitics -placement
compare_dump ESTIMATED
close $out
utl::info FLW 953 "[dict size $drivers] drivers written to $::env(COMPARE_OUTPUT)"

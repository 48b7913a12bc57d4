# REPAIR AFTER THE ANTENNA DIODES
# The stock stage repairs slew, capacitance and timing before it repairs antennas, and the diodes
# and reroutes that follow left about 130 pins over the slew limit (up to 5.8 ns against 2.5),
# some thirty fanout and capacitance misses, and a bank clock gate's enable 2.1 ns late, because
# the top repairs with no margin and its long nets around the banks detour once routed. The top
# repairs again here on the routed estimate with the lane's margins, then repairs timing, and
# checks the antennas once more before the guides for detailed routing are written.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
log_cmd repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTE_CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
# With the setup margin the repairs add enough cells that the incremental routes can end with
# overflow (variant margin: GRT-0116 after the first one), so the guides come from a full route
# once the repairs are done, which must end without overflow.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide

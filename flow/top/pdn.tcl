# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# TopMetal1 pairs run up through the spine and both outer edge strips, whose rows meet no
# other strap, so their pitch shares the core's width out evenly from one strip to the other.
# TopMetal2 pairs cross the whole die, one of them centred in the channel between upper and
# lower lanes. Both stay under 5 um wide, and the two lines of a TopMetal2 pair stand 5 um
# apart, so the kit's TM2.bR never applies.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

set tm1_width 3.20
set tm1_spacing 2.00
set tm1_pair [expr {2 * $tm1_width + $tm1_spacing}]
set edge_strip [expr {$::env(TOP_EDGE_X) - $core_left}]
set tm1_start [expr {0.01 * round(($edge_strip - $tm1_pair) / 2 / 0.01)}]
set tm1_span [expr {$core_width - 2 * $tm1_start - $tm1_pair}]
set tm1_pitch [expr {0.01 * round($tm1_span / round($tm1_span / 50.4) / 0.01)}]

set tm2_width 4.00
set tm2_spacing 5.00
set tm2_pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_pitch 50.40
set lower_lane [[$block findInst u_lane1] getBBox]
set upper_lane [[$block findInst u_lane0] getBBox]
set channel_middle [ord::dbu_to_microns [expr {([$lower_lane yMax] + [$upper_lane yMin]) / 2}]]
set tm2_start [expr {fmod($channel_middle - $tm2_pair / 2 - $core_bottom, $tm2_pitch)}]

# CORE GRID
# A strap's offset is to its centre line. The TopMetal2 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset [expr {0.01 * round(($tm1_start + $tm1_width / 2) / 0.01)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset [expr {0.01 * round(($tm2_start + $tm2_width / 2) / 0.01)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANES
# A lane's supply pins are its own TopMetal1 straps, which the top's TopMetal2 crosses.
define_pdn_grid -macro -name lanes -cells mda_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# BANKS
# A bank's supply pins run upright on Metal4 over its full height, so Metal5 straps cross them
# and join the core grid's TopMetal1 above.
define_pdn_grid -macro -name banks -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.00 -spacing 2.00 -pitch 20.00 -offset 10.00
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

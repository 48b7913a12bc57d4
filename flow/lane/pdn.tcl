# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The TopMetal1 straps are the lane's supply pins, where the top lands its TopMetal2 grid.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs take their supplies on upright Metal4 pins (VDD! below, VDDARRAY! above, VSS! full
# height). Metal5 straps every 20 um cross all three and rise to the TopMetal1 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

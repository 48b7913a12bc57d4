set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)/$::env(DESIGN_NAME)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb
read_spef ${views}_$corner.spef

# The model leaves scan_en free, as the flow does, so that the scan ports keep their arcs for
# shift mode.
set ::env(FLOW_TEST_CONTROLS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The port budgets time the design while the SDC is read, and a load set after that is timed
# wrongly until the parasitics are read again. write_timing_model sets its own output loads:
# without this, every output arc came out 45 ps late at the slow corner.
read_spef ${views}_$corner.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) ${views}_$corner.lib

set views $::env(HANDOFF_VIEWS)/$::env(DESIGN_NAME)

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb
read_spef ${views}_slow.spef

# The flow's setting is dropped, since it would leave scan_en free in functional mode.
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp ${views}_$::env(HANDOFF_MODE).sdc

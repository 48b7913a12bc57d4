# PARASITICS OF ONE CORNER
# The kit's extraction rules are nominal only. Cuts take the kit's resistances, and the slow
# and fast corners scale the extracted capacitance to maximum and minimum RC, as sign-off does.
read_db $::env(RESULTS_DIR)/6_final.odb
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $::env(SPEF_CAP_FACTOR) -gndc_factor $::env(SPEF_CAP_FACTOR)
write_spef $::env(SPEF_FILE)

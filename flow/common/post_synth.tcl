# CELL COUNT AND OUTLINE
exec $::env(PYTHON_EXE) $::env(FLOW_COMMON)/cell_count.py $::env(RESULTS_DIR)/1_2_yosys.v \
  --top $::env(DESIGN_NAME) --liberty {*}$::env(SLOW_LIB_FILES) \
  --out $::env(WORK_HOME)/cell_count.txt >@ stdout

if {[info exists ::env(OUTLINE_WIDTH)]} {
  exec $::env(PYTHON_EXE) $::env(FLOW_COMMON)/outline.py $::env(WORK_HOME)/cell_count.json \
    --width $::env(OUTLINE_WIDTH) --utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}] \
    --out $::env(WORK_HOME)/outline.mk >@ stdout
}

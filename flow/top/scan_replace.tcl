source $::env(FLOW_COMMON)/scan_replace.tcl

# The swap replaces every flop, and the constraints lose the exceptions that name one.
read_sdc $::env(FLOW_SDC_FILE)

source $::env(FLOW_COMMON)/sram_clock.tcl

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
source $::env(ELBE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

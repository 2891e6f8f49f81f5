source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT CONSTRAINTS
# The layout runs hold test_mode low. In test mode the SPI flops take core_clk through the test clock
# mux, about 1 ns later than the other flops, so their pad inputs and their scan links to core flops
# miss hold in shift. Those are repaired here against the shift constraints alone.
set shift_sdc $::env(RESULTS_DIR)/4_2_shift.sdc
set file [open $shift_sdc w]
puts $file "set ::clock_tree_built 1"
puts $file "source $::env(SHIFT_SDC_FILE)"
close $file
load_design 4_cts.odb 4_2_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin 0.3 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

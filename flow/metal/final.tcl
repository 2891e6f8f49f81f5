source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# CONNECTION CHECK
# The extractor reads the kit's bond pad as one shape a layer, not knowing that its own TopVia2
# array joins them, so every signal pad net joined in TopMetal1 reads as open at its TopMetal2
# port. The joins are checked here instead, and the supplies by their grid.
source $::env(METAL_PAD_JOINS)
if {[check_pad_joins] > 0} {
  error "final: bond pads not joined"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PARASITICS
define_process_corner -ext_model_index 0 X
source $::env(METAL_EXTRACT)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min

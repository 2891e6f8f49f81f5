source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# CONSTRAINTS
# The mode's own SDC, with port budgets from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    # Only the router's nets are annotated. The special nets from a chip port to its pad cell are the
    # bond pad's own metal (1.9 pF extracted, against 0.22 pF in the pad's view), which the port's
    # driving cell would otherwise have to charge.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set routed [lmap net [[ord::get_db_block] getNets] { expr {[$net isSpecial] ? [continue] : [$net getName]} }]
    write_spef -nets [get_nets $routed] $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef
    read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef
  }
}

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    puts "== $corner $side"
    report_checks -path_delay $side -corner $corner -format slack_only
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format end
  }
}
report_checks -path_delay max -corner [lindex $::env(CORNERS) 0] -fields {slew cap fanout} -digits 3

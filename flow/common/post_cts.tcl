source $::env(FLOW_COMMON)/sram_clock.tcl

# LATE CLOCK
# Registers that match LATE_CLOCK_REGISTERS take their clock through LATE_CLOCK_CELLS delay cells.
# Used on the first stage of the channel pad synchronizers, whose input is asynchronous.
if {[env_var_exists_and_non_empty LATE_CLOCK_REGISTERS]} {
  foreach inst [get_cells $::env(LATE_CLOCK_REGISTERS)] {
    set pin "[get_full_name $inst]/CLK"
    for {set cell 0} {$cell < $::env(LATE_CLOCK_CELLS)} {incr cell} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name late_clock \
        -net_name late_clock
    }
  }
}

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
source $::env(ELBE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT HOLD ECO
# In test mode the SPI flops take core_clk through the test clock mux, about 1 ns after the other
# flops, so their pad inputs hold by delay cells alone. The tree stage repairs them on placement
# parasitics; the slew ECO and the router move that clock again, so they are repaired here on
# extracted wires against the shift constraints.
set shift_sdc $::env(RESULTS_DIR)/6_0_shift.sdc
set file [open $shift_sdc w]
puts $file "set ::clock_tree_built 1"
puts $file "source $::env(SHIFT_SDC_FILE)"
close $file
load_design 6_0_clock.odb 6_0_shift.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/6_0_shift.spef

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
}

# Master, place and nets of every instance.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

extract
puts "SHIFT HOLD before"
report_worst_slack -min

# REPAIR
remove_fillers
set before [instance_states]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

set after [instance_states]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
    lappend touched {*}[lindex $state 2]
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "SHIFT HOLD: [expr {[dict size $after] - [dict size $before]}] cells added, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_shift_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract
puts "SHIFT HOLD after"
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/6_0_base.odb

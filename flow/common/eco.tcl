source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(ELBE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Times the design on freshly extracted wires and returns the worst setup and hold slack over the corners.
proc extracted_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
  set worst {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -group_path_count 5 -format end
      with_output_to_variable text {report_checks -path_delay $side -corner $corner -format slack_only}
      set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
      set slack [tcl::mathfunc::min {*}[concat $slacks 1e9]]
      puts [format "ECO %-8s %-5s %-4s worst slack %.3f ns" $label $corner $side $slack]
      dict lappend worst $side $slack
    }
  }
  list [tcl::mathfunc::min {*}[dict get $worst max]] [tcl::mathfunc::min {*}[dict get $worst min]]
}

# Master, place and nets of every instance, to find what a repair changed.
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
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# ROUNDS
# Repair on extracted wires, then take the wires off every net whose cells changed or moved, and
# route those again. A round can leave a few ends, so it repeats while anything misses.
lassign [extracted_slack routed] setup hold
for {set round 1} {$round <= 3 && ($setup < 0 || $hold < 0)} {incr round} {
  set before [instance_states]

  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)
  detailed_placement
  check_placement -verbose

  set after [instance_states]
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      lappend touched {*}[lindex $state 3]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[lindex $state 3]
    }
  }
  set touched [lsort -unique $touched]
  set cleared 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO round $round: [llength $touched] nets touched, $cleared wires removed"
  global_route -end_incremental

  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  lassign [extracted_slack "round$round"] setup hold
}

# Without a round the router's own report stands for the saved database.
if {$round == 1} {
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $drc_report
}

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
puts [format "ECO final: setup %.3f ns, hold %.3f ns" $setup $hold]

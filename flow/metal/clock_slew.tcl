source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# CLOCK SLEW ECO
# On the routed and filled top, every clock tree driver whose net reaches a transition above
# CLOCK_SLEW_TARGET at any corner on extracted wires goes up one size (buf_1 to buf_2 and so on, inv
# likewise). The tree builder can leave a buf_1 driving three leaf buffers across 190 um, which came
# to 0.278 ns against the constraints' 0.23 ns clock-path limit. Only the resized cells move, and
# only their nets are routed again.
set ::clock_tree_built 1
source $::env(ELBE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set target $::env(CLOCK_SLEW_TARGET)
set spef $::env(RESULTS_DIR)/6_0_clock.spef

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
}

# Worst rising or falling transition at the driver's output and at every load of its net, in ns.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    foreach side {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $side]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Clock nets of the top driven by a tree buffer or inverter, with their drivers.
proc tree_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(?:inv|buf)_\d+$} [[$inst getMaster] getName]]} {
      lappend drivers [list $inst $net]
    }
  }
  return $drivers
}

extract
set resized {}
foreach pair [tree_drivers] {
  lassign $pair inst net
  set slew [net_slew $net]
  if {$slew <= $target} {
    continue
  }
  regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [[$inst getMaster] getName] -> family size
  set stronger [[ord::get_db] findMaster ${family}_[expr {2 * $size}]]
  if {$size >= 16 || $stronger eq "NULL"} {
    puts [format "CLOCK SLEW %s %s %.3f ns, no larger cell" [$inst getName] [[$inst getMaster] getName] $slew]
    continue
  }
  puts [format "CLOCK SLEW %s %s to %s, net %s at %.3f ns" [$inst getName] [[$inst getMaster] getName] \
    [$stronger getName] [$net getName] $slew]
  lappend resized [list $inst $stronger]
}

if {[llength $resized] > 0} {
  # Fill makes way for the larger cells; every other cell stays where it is.
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set touched {}
  foreach pair $resized {
    lassign $pair inst stronger
    $inst swapMaster $stronger
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "CLOCK SLEW: [llength $resized] cells resized, [llength [lsort -unique $touched]] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_clock_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  extract
}

# The worst clock net after the change, and the slack that the change leaves.
set worst 0.0
set worst_net ""
foreach pair [tree_drivers] {
  set slew [net_slew [lindex $pair 1]]
  if {$slew > $worst} {
    set worst $slew
    set worst_net [[lindex $pair 1] getName]
  }
}
puts [format "CLOCK SLEW worst tree net %s %.3f ns (target %.3f)" $worst_net $worst $target]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    puts "CLOCK SLEW slack $corner $side"
    report_checks -path_delay $side -corner $corner -format slack_only
  }
}
if {$worst > $target} {
  error "clock slew ECO: $worst_net at $worst ns is above $target ns"
}
write_db $::env(RESULTS_DIR)/6_0_clock.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set ::clock_tree_built 1
source $::env(ELBE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
set db [ord::get_db]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/6_1_eco.spef
set drc_report $::env(REPORTS_DIR)/6_1_eco_drc.rpt
source $::env(ECO_PATCH)

# STATE OF THE BASE
proc instance_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set base_states [instance_states]
set touched_nets {}

proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched_nets [$net getName]
  }
}

# Names from the netlist are plain; the database keeps the brackets of flattened names escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_net {inst_name pin} {
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_[$iterm getInst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net of the patch: new, or found in the base at the output pin or port that drives it.
proc resolve {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$::block findNet [db_name $first]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $first]]
      }
      return $net
    }
    pin {
      return [pin_net $first $second]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: no port net $first"
      }
      return [$bterm getNet]
    }
  }
  error "ECO: cannot resolve $reference"
}

# The global router follows every edit from here, so that it routes the new and changed nets again.
global_route -start_incremental

# NEW CELLS
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  odb::dbInst_create $block $master [db_name $name]
}
foreach connection $eco_pins {
  lassign $connection inst_name pin
  set reference [lrange $connection 2 end]
  set net [resolve $reference]
  [find_iterm [find_inst $inst_name] $pin] connect $net
  touch $net
}

# CHANGED REGISTERS
# Each D pin leaves its old cone for the new one. The old nets are where the sweep starts.
set sweep_nets {}
foreach change $eco_d {
  set name [lindex $change 0]
  set reference [lrange $change 1 end]
  set iterm [find_iterm [find_inst $name] D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference]
  touch $old
  touch [$iterm getNet]
  lappend sweep_nets $old
}

# REMOVED REGISTERS
# The next stage's scan input, found through buffers and inverters, moves to the removed register's
# scan input, with an inverter where the path held an odd number of them. Buffers on the way may
# serve the register's functional loads too, so they stay on its output, which is tied off below.
proc scan_input_after {net depth parity} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "SCD"} {
      return [list $load $parity]
    }
    set master [[[$load getInst] getMaster] getName]
    if {$depth == 0 || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_input_after [$output getNet] [expr {$depth - 1}] [expr {$parity ^ [string match sg13g2_inv* $master]}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

set removed_outputs {}
set scan_inverters 0
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_in [[find_iterm $inst SCD] getNet]
  set out [[find_iterm $inst Q] getNet]
  set found [scan_input_after $out 4 0]
  if {![llength $found]} {
    error "ECO: no scan input follows $name"
  }
  lassign $found next parity
  set old [$next getNet]
  $next disconnect
  if {$parity} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "eco_scan_inv_[incr scan_inverters]"]
    lappend eco_cells [list [$inverter getName] sg13g2_inv_1]
    [find_iterm $inverter A] connect $scan_in
    set net [odb::dbNet_create $block "eco_scan_link_$scan_inverters"]
    [find_iterm $inverter Y] connect $net
    $next connect $net
    touch $net
  } else {
    $next connect $scan_in
  }
  touch $old
  touch $scan_in
  lappend sweep_nets $old
  puts "ECO scan: [[$next getInst] getName] now follows [$scan_in getName] in place of $name[expr {$parity ? {, through an inverter} : {}}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      lappend sweep_nets $net
    }
  }
  lappend removed_outputs [$out getName]
  odb::dbInst_destroy $inst
}

# SWEEP
# Gates whose outputs no longer reach a load go, back from the nets the patch let go.
set sweep_names {}
foreach net $sweep_nets {
  lappend sweep_names [$net getName]
}
set swept {}
while {[llength $sweep_names]} {
  set next {}
  foreach name [lsort -unique $sweep_names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [$master getType] ne "CORE" || [$master isSequential]} {
        continue
      }
      set dead 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads [$output getNet]] > 0} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && ![$input_net isSpecial]} {
          touch $input_net
          lappend next [$input_net getName]
        }
      }
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set sweep_names $next
}
puts "ECO sweep: [llength $swept] gates removed"

# A removed register's output that still has loads feeds logic whose function does not depend on it
# (the equivalence run proved those registers unchanged), so it is tied low rather than left floating.
set tie [$db findMaster sg13g2_tielo]
set ties 0
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net ne "NULL" && [loads $net] > 0} {
    set cell [odb::dbInst_create $block $tie "eco_tie_[incr ties]"]
    [find_iterm $cell L_LO] connect $net
    lappend eco_cells [list [$cell getName] sg13g2_tielo]
    puts "ECO tie: $name keeps [loads $net] loads, now tied low"
  }
}

# FIRST PLACES
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set added_flops {}
foreach entry $eco_flop_pins {
  lassign $entry name pin partners
  lappend added_flops $name
}
set added_flops [lsort -unique $added_flops]

# A first place for each new cell: the middle of the base pins on its nets.
proc seed_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set new_insts {}
foreach cell $eco_cells {
  lappend new_insts [find_inst [lindex $cell 0]]
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set location [seed_location $inst]
    if {[llength $location]} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "ECO: no place for [$inst getName]"
  }
}

# PLACEMENT
# Fillers around each new cell go, and every cell of the base is locked, so that only new cells move.
proc legalize {} {
  set window_x [expr {int($::env(ECO_WINDOW_X) * [$::block getDbUnitsPerMicron])}]
  set window_y [expr {int($::env(ECO_WINDOW_Y) * [$::block getDbUnitsPerMicron])}]
  set new_insts {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_states [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend new_insts $inst
    }
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach new $new_insts {
      lassign [$new getLocation] new_x new_y
      if {abs($x - $new_x) <= $window_x && abs($y - $new_y) <= $window_y} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_states [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "ECO placement: [llength $new_insts] new cells placed, $removed fillers removed around them"
}
legalize

# CLOCK AND RESET OF ADDED FLOPS
# Once placed, each added flop takes the net, among those of its partner registers, whose driver is
# nearest and which is below the library's fanout limit, so that no leaf of the clock or reset tree
# goes past it.
set eco_clock_leaf ""
set clock_leaves 0
foreach entry $eco_flop_pins {
  lassign $entry name pin partners
  set inst [find_inst $name]
  set best ""
  foreach partner $partners {
    if {[catch {find_inst $partner} other]} {
      continue
    }
    set net [[find_iterm $other $pin] getNet]
    if {[loads $net] >= $::env(ECO_MAX_FANOUT)} {
      continue
    }
    set driver $other
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set score [distance $inst $driver]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  # No leaf with room within reach: a new leaf buffer beside the flop, fed by the parent of the
  # nearest leaf buffer, as a sibling at the same depth of the tree.
  set reach [expr {$::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
  if {$pin eq "CLK" && ($best eq "" || [lindex $best 0] > $reach)} {
    if {$eco_clock_leaf eq "" || [loads $eco_clock_leaf] >= $::env(ECO_MAX_FANOUT)} {
      set sibling ""
      foreach partner $partners {
        if {[catch {find_inst $partner} other]} {
          continue
        }
        foreach iterm [[[find_iterm $other CLK] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set parent [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
            if {[loads $parent] < $::env(ECO_MAX_FANOUT) && ($sibling eq "" || [distance $inst $driver] < [lindex $sibling 0])} {
              set sibling [list [distance $inst $driver] $driver $parent]
            }
          }
        }
      }
      lassign $sibling score driver parent
      set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clkbuf_[incr clock_leaves]"]
      lappend eco_cells [list [$buffer getName] [[$driver getMaster] getName]]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set eco_clock_leaf [odb::dbNet_create $block "eco_clknet_$clock_leaves"]
      $eco_clock_leaf setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $eco_clock_leaf
        }
      }
      touch $parent
      puts "ECO clock: [$buffer getName] ([[$driver getMaster] getName]) beside $name, a sibling of [$driver getName]"
    }
    set best [list 0 $eco_clock_leaf]
  }
  if {$best eq ""} {
    error "ECO: no net for $name/$pin below $::env(ECO_MAX_FANOUT) loads"
  }
  set net [lindex $best 1]
  [find_iterm $inst $pin] connect $net
  touch $net
  puts "ECO $name $pin on [$net getName], [loads $net] loads"
}

# SCAN
# Each added flop goes into the nearest chain, behind a flop whose output feeds the next scan input
# directly, and takes that flop's scan enable.
foreach name $added_flops {
  set inst [find_inst $name]
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [lsearch -exact [lmap flop $added_flops {db_name $flop}] [$other getName]] >= 0} {
      continue
    }
    set scan_in [$other findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set out [[$other findITerm Q] getNet]
    set next ""
    foreach iterm [$out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $other} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      continue
    }
    set score [distance $inst $other]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $other $next]
    }
  }
  lassign $best score previous next
  set link [[find_iterm $previous Q] getNet]
  [find_iterm $inst SCD] connect $link
  $next disconnect
  $next connect [[find_iterm $inst Q] getNet]
  touch $link

  # Scan enable from the nearest scan flop whose enable net has room below the fanout limit.
  set enable ""
  foreach other [$block getInsts] {
    set pin [$other findITerm SCE]
    if {$other eq $inst || $pin eq "NULL" || [$pin getNet] eq "NULL" || [loads [$pin getNet]] >= $::env(ECO_MAX_FANOUT)} {
      continue
    }
    set score [distance $inst $other]
    if {$enable eq "" || $score < [lindex $enable 0]} {
      set enable [list $score [$pin getNet]]
    }
  }
  [find_iterm $inst SCE] connect [lindex $enable 1]
  touch [lindex $enable 1]
  puts "ECO scan: $name behind [$previous getName], ahead of [[$next getInst] getName]"
}
# Nets that the new cones and scan links load past the fanout limit get buffers, placed as new cells.
set before [instance_states]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_states [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name state} [instance_states] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
}
legalize

global_connect

# ROUTING
# Wires come off every net whose pins changed, and only those are routed again.
proc reroute {} {
  set cleared 0
  foreach name [lsort -unique $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  puts "ECO routing: [llength [lsort -unique $::touched_nets]] nets touched, $cleared wires removed"
}
reroute

# ANTENNAS
if {[check_antennas] > 0} {
  set before [instance_states]
  global_route -start_incremental
  repair_antennas
  dict for {name state} [instance_states] {
    if {![dict exists $before $name]} {
      foreach iterm [[$block findInst $name] getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  legalize
  reroute
  check_antennas
}

# TIMING
proc extracted_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
  set worst {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -corner $corner -format slack_only}
      set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
      set slack [tcl::mathfunc::min {*}[concat $slacks 1e9]]
      puts [format "ECO %-8s %-5s %-4s worst slack %.3f ns" $label $corner $side $slack]
      dict lappend worst $side $slack
    }
  }
  list [tcl::mathfunc::min {*}[dict get $worst max]] [tcl::mathfunc::min {*}[dict get $worst min]]
}
lassign [extracted_slack routed] setup hold
# The stage's own extraction read 0.2 to 0.35 ns more setup slack than sign-off's, so it repairs
# to its own margins.
for {set round 1} {$round <= 2 && ($setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN))} {incr round} {
  # Cells of the base stay locked, so that the repair shifts none of them to make room.
  set before [instance_states]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_states [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name state} [instance_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  legalize
  reroute
  lassign [extracted_slack "round$round"] setup hold
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# FILL
filler_placement $::env(FILL_CELLS)
set fill_index 0
dict for {name state} $base_states {
  dict set base_names $name 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && ![dict exists $base_names [$inst getName]]} {
    $inst rename "eco_fill_[incr fill_index]"
  }
}
global_connect
check_placement -verbose

# RECORD
# Cells the ECO added, removed, resized or moved, for the frozen check's exceptions.
set after [instance_states]
set record [open $::env(ECO_RECORD) w]
dict for {name state} $after {
  if {![dict exists $base_states $name]} {
    puts $record "added $name [lindex $state 0]"
  } elseif {[lindex [dict get $base_states $name] 0] ne [lindex $state 0]} {
    puts $record "resized $name [lindex $state 0]"
  } elseif {[lrange [dict get $base_states $name] 1 2] ne [lrange $state 1 2]} {
    puts $record "moved $name [lindex $state 0]"
  }
}
dict for {name state} $base_states {
  if {![dict exists $after $name]} {
    puts $record "removed $name [lindex $state 0]"
  }
}
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts [format "ECO final: setup %.3f ns, hold %.3f ns" $setup $hold]

set run_mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set instances {g_pair[0].u_pair g_pair[1].u_pair g_pair[2].u_pair g_pair[3].u_pair}
set started [clock seconds]
set lines {}
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc record {args} {
  lappend ::lines [join $args \t]
}

# The data file always ends with a done line, so a cut-off run is never read as a result.
proc finish {} {
  set file [open $::env(CLOCK_DATA) w]
  puts $file [join [list run $::run_mode $::corner] \t]
  foreach line $::lines {
    puts $file $line
  }
  foreach reason $::failures {
    puts $file "failed\t$reason"
  }
  puts $file "done\t[expr {[clock seconds] - $::started}]"
  close $file
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc pattern {name} {
  string map {[ \\[ ] \\]} $name
}

proc place {name} {
  if {[regexp {^(g_pair\[\d+\]\.u_pair)/} $name -> instance]} {
    return $instance
  }
  return top
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# INPUTS
set top_netlist $::env(CLOCK_TOP_NETLIST)
set top_parasitics $::env(CLOCK_TOP_SPEF)
set pair_netlist $::env(CLOCK_PAIR_NETLIST)
set pair_parasitics $::env(CLOCK_PAIR_SPEF)
set top_sdc $::env(CLOCK_SDC)
set pair_sdc $::env(CLOCK_PAIR_SDC)
set kit $::env(PLATFORM_DIR)/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
  finish
}
lassign [dict get $corners $corner] cells pads memories
set libraries [list $kit/$cells.lib $io/$pads.lib \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$memories.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$memories.lib]
foreach file [list $top_netlist $top_parasitics $pair_netlist $pair_parasitics $top_sdc $pair_sdc {*}$libraries] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# CLOCK-PATH LIMITS
# Each set_max_transition of the constraints is noted on its way into the timer, by level, clock and
# edge, so that the check uses the limit the timer was given.
set limits {}
set level top
rename ::set_max_transition ::clock_tree_set_max_transition
proc ::set_max_transition {args} {
  set edges {}
  foreach edge {rise fall} {
    if {"-$edge" in $args} {
      lappend edges $edge
    }
  }
  if {![llength $edges]} {
    set edges {rise fall}
  }
  set values [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*]
  if {"-data_path" ni $args || "-clock_path" in $args} {
    foreach object [lindex $args end] {
      if {[sta::object_type $object] eq "Clock"} {
        foreach edge $edges {
          dict set ::limits $::level [get_name $object] $edge [lindex $values 0]
        }
      }
    }
  }
  uplevel 1 [list ::clock_tree_set_max_transition {*}$args]
}

# PARTITION CONSTRAINTS
# The partition is linked alone only to read its constraints' limits. Linking the top afterwards
# drops them from the timer.
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $pair_netlist
if {![link_design -no_black_boxes channel_pair]} {
  fail "unlinked cells in channel_pair"
  finish
}
set level partition
if {[catch {read_sdc $pair_sdc} message]} {
  fail "partition constraints not read: $message"
  finish
}

# TOP AND FLAT NETLIST
if {![link_design -no_black_boxes elbe_top]} {
  fail "unlinked cells in elbe_top"
  finish
}
foreach instance $instances {
  set found [get_cells -quiet [pattern $instance]]
  if {![llength $found] || [get_property $found ref_name] ne "channel_pair"} {
    fail "no channel_pair instance $instance"
  }
}
if {[catch {read_spef $top_parasitics} message]} {
  fail "top parasitics not read: $message"
}
foreach instance $instances {
  if {[catch {read_spef -path $instance $pair_parasitics} message]} {
    fail "partition parasitics not read for $instance: $message"
  }
}
if {[llength $failures]} {
  finish
}
set level top
if {[catch {read_sdc $top_sdc} message]} {
  fail "constraints not read: $message"
  finish
}
set_propagated_clock [all_clocks]

foreach level {top partition} {
  set clocks [expr {$level eq "top" ? [lmap clock [all_clocks] {get_name $clock}] : {}}]
  if {[dict exists $limits $level]} {
    set clocks [lsort -unique [concat $clocks [dict keys [dict get $limits $level]]]]
  }
  foreach name $clocks {
    foreach edge {rise fall} {
      set value none
      if {[dict exists $limits $level $name $edge]} {
        set value [dict get $limits $level $name $edge]
      }
      record limit $level $name $edge $value
    }
  }
  if {![dict exists $limits $level]} {
    record limit $level - - none
  }
}

# CLOCK TREES
# Each tree is walked from its source through every cell output that carries the clock. The parity
# counts inversions, so that a register's active edge is traced back to the source edge that makes it.
set senses {}
proc sense {from to} {
  set key [get_property [get_property $from instance] ref_name]/[get_property $from name]/[get_property $to name]
  if {![dict exists $::senses $key]} {
    set edges [get_timing_edges -from $from -to $to]
    dict set ::senses $key [expr {[llength $edges] ? [get_property [lindex $edges 0] sense] : "none"}]
  }
  dict get $::senses $key
}

set roles {}
proc clocked_role {pin} {
  set key [get_property [get_property $pin instance] ref_name]/[get_property $pin name]
  if {![dict exists $::roles $key]} {
    set role {}
    foreach edge [get_timing_edges -from $pin] {
      set from [[lindex [$edge timing_arcs] 0] from_edge_name]
      switch -- [$edge role] {
        "Reg Clk to Q" {
          set role [list register $from]
          break
        }
        "Latch En to Q" {
          set role [list latch $from]
          break
        }
        setup {
          if {![llength $role]} {
            set role [list register $from]
          }
        }
      }
    }
    dict set ::roles $key $role
  }
  dict get $::roles $key
}

proc constant_input {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      return [get_full_name $pin]
    }
  }
  return ""
}

set tree_pins {}
set registers 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set scale [expr {[get_property $clock period] / [$clock period]}]
  set edge_time [dict create]
  lassign [$clock waveform] rise fall
  dict set edge_time rise [expr {$rise * $scale}]
  dict set edge_time fall [expr {$fall * $scale}]
  set sources [get_property $clock sources]
  record clock $name [format %.4f [get_property $clock period]] [format %.4f [dict get $edge_time rise]] \
    [format %.4f [dict get $edge_time fall]] \
    [join [lmap source $sources {get_full_name $source}] ,]

  set board {}
  set queue {}
  foreach source $sources {
    lappend queue [list $source 0 0]
    if {[$source is_top_level_port]} {
      dict set board [get_full_name $source] 1
      set iterator [$source connected_pin_iterator]
      while {[$iterator has_next]} {
        dict set board [get_full_name [$iterator next]] 1
      }
      $iterator finish
    }
  }
  set seen {}
  set ends {}
  set entries {}
  set roots {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] pin parity delayed
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} continue
    dict set seen $pin_name 1
    lappend tree_pins [list $name $pin $pin_name [dict exists $board $pin_name]]

    if {[$pin is_driver]} {
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && ![$other is_hierarchical] && $name in [clock_names $other]} {
          lappend queue [list $other $parity $delayed]
          set other_name [get_full_name $other]
          if {[place $other_name] ni [list top [place $pin_name]]} {
            lappend entries [list $other $other_name $parity]
          }
        }
      }
      $iterator finish
      continue
    }
    if {[$pin is_top_level_port]} {
      lappend ends [list port $pin $pin_name $parity $delayed]
      continue
    }

    set instance [get_property $pin instance]
    set cell [get_property $instance ref_name]
    set next 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {$name ni [clock_names $output]} continue
      set through [sense $pin $output]
      if {$through eq "none"} continue
      if {$through ni {positive_unate negative_unate}} {
        fail "$name passes $through through [get_full_name $output]"
        continue
      }
      set output_parity [expr {$through eq "negative_unate" ? !$parity : $parity}]
      lappend queue [list $output $output_parity [expr {$delayed || [string match -nocase *dly* $cell]}]]
      if {[dict exists $board $pin_name]} {
        lappend roots [list $output $output_parity]
      }
      incr next
    }
    if {$next} continue

    set edge ""
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      set kind sram
      set edge [lindex [clocked_role $pin] 1]
    } elseif {[get_property $pin is_register_clock]} {
      lassign [clocked_role $pin] kind edge
    } else {
      set kind [expr {[constant_input $instance] ne "" ? "stopped" : "other"}]
    }
    lappend ends [list $kind $pin $pin_name $parity $delayed $edge]
  }

  # TREE ROOTS
  # Where the pad cell hands the clock to the tree, for each source edge. Both edges are kept because
  # a pad can pass one edge far later than the other.
  foreach root $roots {
    lassign $root pin parity
    set arrivals {}
    foreach source_edge {rise fall} {
      set edge [expr {$parity ? [dict get {rise fall fall rise} $source_edge] : $source_edge}]
      lappend arrivals [format %.4f [expr {[get_property $pin arrival_max_$edge] - [dict get $edge_time $source_edge]}]]
    }
    record root $name [get_full_name $pin] {*}$arrivals
  }

  # PARTITION CLOCK PINS
  # The arrival of the source's rising edge where the tree enters a partition.
  foreach entry $entries {
    lassign $entry pin pin_name parity
    set edge [expr {$parity ? "fall" : "rise"}]
    set time [dict get $edge_time rise]
    record entry $name $pin_name [place $pin_name] \
      [format %.4f [expr {[get_property $pin arrival_min_$edge] - $time}]] \
      [format %.4f [expr {[get_property $pin arrival_max_$edge] - $time}]]
  }

  # ENDS
  # Insertion is the arrival of the end's active edge less the time of the source edge that makes it.
  foreach end $ends {
    lassign $end kind pin pin_name parity delayed edge
    if {$kind in {register latch sram}} {
      if {$edge ni {rise fall}} {
        fail "no active edge found at $pin_name"
        continue
      }
      set names [clock_names $pin]
      if {[llength $names] > 1} {
        fail "$pin_name has clocks [join $names {, }], so its arrival is not one tree's"
        continue
      }
      set source_edge [expr {$parity ? [dict get {rise fall fall rise} $edge] : $edge}]
      set time [dict get $edge_time $source_edge]
      set early [expr {[get_property $pin arrival_min_$edge] - $time}]
      set late [expr {[get_property $pin arrival_max_$edge] - $time}]
      record end $name $kind $pin_name [place $pin_name] $delayed $edge $source_edge \
        [format %.4f $early] [format %.4f $late]
      incr registers
    } elseif {$kind eq "stopped"} {
      record end $name $kind $pin_name [place $pin_name] $delayed - - - - \
        [constant_input [get_property $pin instance]]
    } else {
      record end $name $kind $pin_name [place $pin_name] $delayed - - - -
    }
  }
}
if {!$registers} {
  fail "no register or SRAM clock pin found on any clock"
}

# PARASITICS ON THE TREES
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {$text ne "" && ![regexp {^Found \d+} $text]} {
    dict set unannotated $text 1
  }
}
set bare {}
foreach tree_pin $tree_pins {
  lassign $tree_pin name pin pin_name on_board
  if {$on_board || ![dict exists $unannotated $pin_name]} continue
  set net [get_property $pin net]
  if {$net ne "" && [llength [get_pins -of_objects $net]] < 2} continue
  lappend bare $pin_name
}
if {[llength $bare]} {
  fail "[llength $bare] clock tree drivers have no parasitics, first [lindex $bare 0]"
}

# SLEWS
# The timer's own limit check is read for every net of every tree, and each pin's limit is the
# one it reports there. The partition's own limit is applied to its pins afterwards.
set nets {}
foreach tree_pin $tree_pins {
  lassign $tree_pin name pin pin_name
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet -of_objects [get_ports $pin_name]]
  } else {
    set net [get_property $pin net]
  }
  if {$net ne "" && $net ne "NULL"} {
    dict set nets [get_full_name $net] $net
  }
}
set checked {}
dict for {net_name net} $nets {
  with_output_to_variable report {report_check_types -max_slew -net $net -max_count 1000000 -digits 4}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin_name limit]} {
      dict set checked $pin_name $limit
    }
  }
}
set unchecked {}
foreach tree_pin $tree_pins {
  lassign $tree_pin name pin pin_name on_board
  set limit -
  if {[dict exists $checked $pin_name]} {
    set limit [dict get $checked $pin_name]
  } elseif {!$on_board} {
    lappend unchecked $pin_name
    continue
  }
  record pin $name $pin_name [place $pin_name] [expr {$on_board ? "board" : "tree"}] \
    [format %.4f [get_property $pin slew_max_rise]] [format %.4f [get_property $pin slew_max_fall]] $limit
}
if {[llength $unchecked]} {
  fail "the timer reports no slew limit at [llength $unchecked] clock pins, first [lindex $unchecked 0]"
}

finish

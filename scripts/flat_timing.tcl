set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances {g_pair[0].u_pair g_pair[1].u_pair g_pair[2].u_pair g_pair[3].u_pair}
set started [clock seconds]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

# Escapes the brackets of an instance name for use in a search pattern.
proc pattern {name} {
  string map {[ \\[ ] \\]} $name
}

# SUMMARY
# One table row and a block of worst endpoints, written whether or not the analysis ran.
proc finish {results} {
  set row [format "%-6s %-5s" $::mode $::corner]
  foreach check {setup hold recovery removal} {
    if {[dict exists $results $check]} {
      set result [dict get $results $check]
      append row [format " %8.3f %9.3f %6d" [dict get $result worst] [dict get $result total] [dict get $result count]]
    } else {
      append row [format " %8s %9s %6s" - - -]
    }
  }
  set unannotated [expr {[dict exists $results unannotated] ? [dict get $results unannotated] : "-"}]
  append row [format " %6s  %s" $unannotated [expr {[llength $::failures] ? "FAIL" : "PASS"}]]
  set file [open $::env(FLAT_ROW) w]
  puts $file $row
  close $file

  set file [open $::env(FLAT_WORST) w]
  puts $file "$::mode $::corner ([expr {[clock seconds] - $::started}] s)"
  foreach check {setup hold recovery removal} {
    if {[dict exists $results $check] && [dict get $results $check endpoint] ne ""} {
      set result [dict get $results $check]
      set places [lmap place {partitions top} {
        expr {[dict get $result $place] eq "" ? "$place -" : "$place [format %.3f [dict get $result $place]]"}
      }]
      puts $file [format "  %-8s %8.3f  %s  from  %s  (%s)" $check [dict get $result worst] [dict get $result endpoint] \
        [dict get $result startpoint] [join $places ", "]]
    }
  }
  foreach reason $::failures {
    puts $file "  failed: $reason"
  }
  close $file
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# INPUTS
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_parasitics $::env(FLAT_TOP_SPEF)
set pair_netlist $::env(FLAT_PAIR_NETLIST)
set pair_parasitics $::env(FLAT_PAIR_SPEF)
set sdc $::env(FLAT_SDC)
set kit $::env(PLATFORM_DIR)/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set libraries [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $kit/sg13g2_stdcell_fast_1p32V_m40C.lib $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "unknown corner $corner"
    finish {}
  }
}
foreach file [list $top_netlist $top_parasitics $pair_netlist $pair_parasitics $sdc {*}$libraries] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish {}
}

# NETLISTS
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $pair_netlist
if {![link_design -no_black_boxes elbe_top]} {
  fail "unlinked cells in elbe_top"
  finish {}
}
foreach instance $instances {
  set cells [get_cells -quiet [pattern $instance]]
  if {![llength $cells] || [get_property $cells ref_name] ne "channel_pair"} {
    fail "no channel_pair instance $instance"
  } elseif {![llength [get_cells -quiet [pattern $instance]/*]]} {
    fail "$instance has no cells of its own"
  }
}
if {[llength $failures]} {
  finish {}
}

# PARASITICS
# One extraction serves both corners. The partition's file is read once for each instance.
if {[catch {read_spef $top_parasitics} message]} {
  fail "top parasitics not read: $message"
}
foreach instance $instances {
  if {[catch {read_spef -path $instance $pair_parasitics} message]} {
    fail "partition parasitics not read for $instance: $message"
  }
}
if {[llength $failures]} {
  finish {}
}

# A driver may lack parasitics only if it drives nothing, or if it is a chip port or the pad pin of a
# pad cell. The nets of the latter two are the bond pad's own metal, which the top's extraction leaves
# out on purpose. Timing on missing parasitics means nothing, so the run ends here if any other is found.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set missing {}
set partial {}
set part ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set part full
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set part partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $part eq ""} continue
  if {$part eq "partial"} {
    lappend partial $name
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    if {![llength [get_ports -quiet $name]]} {
      lappend missing $name
    }
    continue
  }
  if {[regexp {/pad$} $name] || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] < 2} continue
  lappend missing $name
}
set inside [llength [lsearch -all -glob $missing {g_pair\\\[[0-3]\\\].u_pair/*}]]
puts "unannotated drivers: $unannotated, with loads: [llength $missing] ($inside inside the partitions), partly annotated: [llength $partial]"
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads have no parasitics ($inside inside the partitions), first [lindex $missing 0]"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers have parasitics only in part, first [lindex $partial 0]"
}
if {[llength $failures]} {
  finish [dict create unannotated $unannotated]
}

# CONSTRAINTS
if {[catch {read_sdc $sdc} message]} {
  fail "constraints not read: $message"
  finish [dict create unannotated $unannotated]
}
set_propagated_clock [all_clocks]

# 5% OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The partition's own constraints hold the registered MBIST enable by case analysis. They name
# partition cells, so they are applied here to every instance. Its port constraints are left out,
# because flat those ports are nets inside the top's paths.
set bist_value [dict get {func 0 mbist 1 shift {}} $mode]
if {$bist_value ne ""} {
  foreach instance $instances {
    set enables [get_cells -quiet "[pattern $instance]/*bist_en*\$_DFF*"]
    if {![llength $enables]} {
      fail "no MBIST enable register in $instance"
      continue
    }
    set_case_analysis $bist_value [get_pins -of_objects $enables -filter "direction == output"]
    puts "MBIST enable held at $bist_value in $instance: [llength $enables] registers"
  }
}

# CHECKS
# The worst path to every endpoint, each endpoint once per check. An end at a set or reset pin is a
# recovery or removal check. The worst slack is also kept apart for ends inside the partitions.
set results [dict create unannotated $unannotated]
foreach side {max min} {
  set checks [dict get {max {setup recovery} min {hold removal}} $side]
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set asynchronous [expr {![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] in {RESET_B SET_B}}]
    set check [lindex $checks $asynchronous]
    set name [get_full_name $endpoint]
    set slack [get_property $end slack]
    if {![dict exists $worst $check $name] || $slack < [lindex [dict get $worst $check $name] 0]} {
      dict set worst $check $name [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  foreach check $checks {
    set result [dict create worst {} total 0.0 count 0 endpoint "" startpoint "" partitions {} top {}]
    if {[dict exists $worst $check]} {
      dict for {name found} [dict get $worst $check] {
        lassign $found slack startpoint
        if {[dict get $result worst] eq "" || $slack < [dict get $result worst]} {
          dict set result worst $slack
          dict set result endpoint $name
          dict set result startpoint $startpoint
        }
        set place [expr {[string match {g_pair\[[0-3]\].u_pair/*} $name] ? "partitions" : "top"}]
        if {[dict get $result $place] eq "" || $slack < [dict get $result $place]} {
          dict set result $place $slack
        }
        if {$slack < 0.0} {
          dict set result total [expr {[dict get $result total] + $slack}]
          dict incr result count
        }
      }
    }
    # In shift every asynchronous reset comes from rst_n, which has no hold relation, so shift has
    # no removal check at all. Anywhere else an empty check means the run did not time.
    if {[dict get $result worst] eq "" && !($mode eq "shift" && $check eq "removal")} {
      fail "$check: no checks found"
      dict set result worst 0.0
    }
    if {[dict get $result worst] eq ""} {
      continue
    }
    if {[dict get $result count]} {
      fail "$check: [dict get $result count] endpoints, worst [format %.3f [dict get $result worst]] ns at [dict get $result endpoint]"
    }
    dict set results $check $result
  }
}

# REPORTS
puts "== setup worst [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns"
puts "== hold worst [format %.3f [worst_slack -min]] ns, total [format %.3f [total_negative_slack -min]] ns"
report_check_types -max_delay -min_delay -recovery -removal
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3

finish $results

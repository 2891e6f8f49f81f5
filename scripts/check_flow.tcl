source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc

set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set failed 0

# PENDING ROWS
set pending {}
set file [open $::env(CHECK_PENDING) r]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend pending [lindex $line 0]
}
close $file

proc verdict {key figure bad} {
  global pending failed level
  set key "flow_${level}_$key"
  if {!$bad} {
    puts [format "PASS  %-34s %s" $key $figure]
  } elseif {[lsearch -exact $pending $key] >= 0} {
    puts [format "OPEN  %-34s %s" $key $figure]
  } else {
    puts [format "FAIL  %-34s %s" $key $figure]
    incr failed
  }
}

# CONSTRAINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set text [sta::redirect_string_end]
set complaints [regexp -all -line {^Warning:.*(unconstrained|no clock|loop)} $text]
set first [lindex [regexp -all -inline -line {^Warning:.*(?:unconstrained|no clock|loop).*$} $text] 0]
verdict unconstrained "$complaints warnings $first" [expr {$complaints > 0}]

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal [$inst getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict macros "[llength $macros] macros, [llength $illegal] outside the die or overlapping [lrange $illegal 0 2]" \
  [expr {[llength $illegal] > 0}]

# SUPPLIES
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies "[llength $loose] supply pins unconnected [lrange $loose 0 2]" [expr {[llength $loose] > 0}]

# GRID CONNECTIVITY
# Every shape of each supply, macro and partition pins included, must reach the rest of its grid.
foreach net {VDD VSS} {
  set cut [catch {check_power_grid -net $net} message]
  verdict grid_$net [expr {$cut ? "cut off: $message" : "all shapes connected"}] $cut
}

# WIRING
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted_nets "[llength $unrouted] nets without wires [lrange $unrouted 0 2]" [expr {[llength $unrouted] > 0}]

# PAD JOINS
# A layout whose bond pads stand apart from their I/O cells must join each one in metal.
if {[info exists ::env(CHECK_PAD_JOINS)]} {
  source $::env(CHECK_PAD_JOINS)
  set unjoined [check_pad_joins]
  verdict pad_joins "$unjoined bond pads not joined to their I/O cells" [expr {$unjoined > 0}]
}

# ROUTER MARKERS
set markers 0
set report $::env(CHECK_DRC)
if {[file exists $report]} {
  set file [open $report r]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  verdict router_drc "$markers markers" [expr {$markers > 0}]
} else {
  verdict router_drc "no report $report" 1
}

# SLACK
set spef [file join $::env(RESULTS_DIR) check_flow.spef]
if {[info exists ::env(CHECK_EXTRACT)]} {
  source $::env(CHECK_EXTRACT)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
write_spef $spef
read_spef $spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict setup_slack [format "%.3f ns" $setup] [expr {$setup < 0}]
verdict hold_slack [format "%.3f ns" $hold] [expr {$hold < 0}]

# UNMATCHED CONSTRAINTS
# The SDC is read again with its messages kept, to see lines that match nothing. This comes
# last because it creates the clocks afresh, without their trees.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set text [sta::redirect_string_end]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
verdict unmatched_constraints "$unmatched lines match nothing" [expr {$unmatched > 0}]

puts "flow check $level: $failed failed"
exit [expr {$failed > 0}]

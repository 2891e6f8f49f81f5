set db [ord::get_db]
set block [ord::get_db_block]

# Net of a port or an instance pin (INSTANCE/PIN).
proc scan_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  [$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet
}

proc scan_output {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_drop_tie {iterm} {
  set driver [$iterm getInst]
  $iterm disconnect
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
}

proc scan_place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# True for a flop whose clock pin sits behind an odd number of inverters.
proc scan_falling {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  return $inverted
}

# FLOPS IN SERPENTINE ORDER
# Columns 40 um wide, west to east, alternately up and down, so that neighbours in a chain are neighbours on the die.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set column [expr {int([ord::dbu_to_microns [$box xMin]] / 40.0)}]
    set y [ord::dbu_to_microns [$box yMin]]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $key $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $flops]] { lindex $entry 2 }]

# CHAINS
# Equal shares in order. A chain never ends on a synchronizer's first stage, which would make the scan
# output a second reader of an asynchronous sample.
set chains $::env(SCAN_CHAINS)
if {![llength $chains]} {
  puts "Scan: no chains to stitch"
  return
}
# Shares go out west to east in the order of the chain heads, so that each segment starts near them.
set placed {}
foreach chain $chains {
  set head_net [scan_net [lindex $chain 0]]
  set x 0
  foreach iterm [$head_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
  }
  foreach bterm [$head_net getBTerms] {
    set x [[$bterm getBBox] xMin]
  }
  lappend placed [list $x $chain]
}
set chains [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
set share [expr {double([llength $flops]) / [llength $chains]}]
set tiehi [$db findMaster sg13g2_tiehi]
set latch [$db findMaster sg13g2_dllrq_1]
set index 0
foreach chain $chains {
  lassign $chain head tail
  set first [expr {int(round($index * $share))}]
  set last [expr {int(round(($index + 1) * $share)) - 1}]
  set falling {}
  set rising {}
  foreach inst [lrange $flops $first $last] {
    if {[scan_falling $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set end [expr {[llength $rising] - 1}]
  for {set keep $end} {$keep > 0 && [string match *stage1* [[lindex $rising $keep] getName]]} {incr keep -1} {}
  set rising [concat [lreplace $rising $keep $keep] [list [lindex $rising $keep]]]

  # Falling-edge flops go first, as one run behind the lockup latch or the scan input, where each takes
  # one shift. Behind a rising-edge flop a run takes its bit in the same cycle, so the shift count
  # would depend on the placement.
  set members [concat $falling $rising]

  # A chain that ends on "readers" takes over what the head net feeds now, such as the test
  # multiplexer behind a partition's scan output.
  set net [scan_net $head]
  set readers {}
  if {$tail eq "readers"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers $iterm
      }
    }
    if {![llength $readers]} {
      error "Scan chain $index: $head feeds nothing"
    }
  }

  # A scan port gets a buffer of its own, as every switching port needs one.
  set buffer_master [$db findMaster sg13g2_buf_2]
  if {[$block findBTerm $head] ne "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm X] connect $net
    scan_place_beside $buffer [lindex $members 0]
    # Timing repair would take a buffer on an untimed path out again.
    $buffer setDoNotTouch 1
  }

  # Stitch Q to SCD along the chain.
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [scan_output $inst]
  }
  set last_flop [lindex $members end]

  # Lockup latch where the chain leaves the block: the next segment may be clocked later than this one.
  if {$::env(SCAN_LOCKUP)} {
    set lockup [odb::dbInst_create $block $latch "scan_lockup_$index"]
    set high [odb::dbInst_create $block $tiehi "scan_lockup_tie_$index"]
    set high_net [odb::dbNet_create $block "scan_lockup_high_$index"]
    [$high findITerm L_HI] connect $high_net
    [$lockup findITerm RESET_B] connect $high_net
    [$lockup findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
    [$lockup findITerm D] connect $net
    set net [odb::dbNet_create $block "scan_lockup_q_$index"]
    [$lockup findITerm Q] connect $net
    scan_place_beside $lockup $last_flop
    scan_place_beside $high $last_flop
  }

  # An output port keeps its net and loses its tie cell. The readers of a named net or an inner pin
  # move onto the chain, and the tie cell that drove them goes.
  set bterm [$block findBTerm $tail]
  set tail_net [$block findNet $tail]
  if {[llength $readers]} {
    foreach iterm $readers {
      $iterm disconnect
      $iterm connect $net
    }
  } elseif {$bterm ne "NULL"} {
    if {!$::env(SCAN_LOCKUP)} {
      error "Scan chain $index ends on port $tail without a lockup latch"
    }
    set tail_net [$bterm getNet]
    foreach iterm [$tail_net getITerms] {
      scan_drop_tie $iterm
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tail_net
    scan_place_beside $buffer $last_flop
    $buffer setDoNotTouch 1
  } elseif {$tail_net ne "NULL"} {
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_drop_tie $iterm
      } else {
        $iterm disconnect
        $iterm connect $net
      }
    }
  } else {
    set cut [string last / $tail]
    set inst [$block findInst [string range $tail 0 [expr {$cut - 1}]]]
    if {$cut < 0 || $inst eq "NULL"} {
      error "Scan chain $index: no port, net or pin named $tail"
    }
    set iterm [$inst findITerm [string range $tail [expr {$cut + 1}] end]]
    $iterm disconnect
    $iterm connect $net
  }

  puts "Scan chain $index: $head to $tail, [llength $members] flops ([llength $falling] on the falling edge), last [$last_flop getName]"
  incr index
}

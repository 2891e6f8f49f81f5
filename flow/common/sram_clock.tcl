set block [ord::get_db_block]
set advance $::env(SRAM_CLOCK_ADVANCE)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set tapped {}

# Late arrival of the rising clock at a pin, in ns.
proc clock_rise_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set scene {}
  if {[llength [sta::scenes]] > 1} {
    set scene [list -scene [[lindex [sta::scenes] 0] name]]
  }
  with_output_to_variable text {report_arrival {*}$scene -digits 4 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# EARLY SRAM CLOCK
# Each SRAM takes its clock from the highest tree net of the same polarity (the tree is built of
# inverters) that arrives at least SRAM_CLOCK_ADVANCE before its own leaf, through a buffer of its own
# so that no tree net goes over the fanout limit of 8.
# This widens the read path into the capture registers and covers the hold time of the SRAM inputs.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set leaf [clock_rise_arrival $clock_pin]
  if {$leaf eq ""} {
    continue
  }
  set net [$clock_pin getNet]
  set source $net
  set inverted 0
  while {1} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    if {[string match *_inv_* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set source [$input getNet]
    set arrival [clock_rise_arrival $input]
    if {!$inverted && $arrival ne "" && $arrival <= $leaf - $advance - 0.15} {
      break
    }
  }
  if {$source eq $net} {
    continue
  }

  # The buffer and its net need names of their own, or the written netlist declares one name twice.
  lappend tapped $source
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_early_clock_buffer"]
  set early [odb::dbNet_create $block "[$inst getName]_early_clock"]
  $early setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $early
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $early
  }
  set box [$clock_pin getBBox]
  $buffer setLocation [$box xMin] [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 8]}]
  $buffer setPlacementStatus PLACED
  puts "SRAM clock: [$inst getName] from [$source getName], leaf arrival $leaf ns"
}

# STRONGER TAPS
# A tapped tree net now also drives the SRAM buffers, which took an inv_4 net to 0.28 ns at the slow
# corner. Its driver goes up one size, to inv_8 or buf_8 and so on.
foreach net [lsort -unique $tapped] {
  set driver [[$net getFirstOutput] getInst]
  if {[regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [[$driver getMaster] getName] -> family size] && $size < 16} {
    set stronger [[ord::get_db] findMaster ${family}_[expr {2 * $size}]]
    if {$stronger ne "NULL"} {
      puts "SRAM clock: [$driver getName] [[$driver getMaster] getName] to [$stronger getName]"
      $driver swapMaster $stronger
    }
  }
}

# The new buffers get their supply pins here, since the flow connects supplies again only at the end.
global_connect
detailed_placement

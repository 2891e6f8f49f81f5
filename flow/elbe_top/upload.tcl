set block [ord::get_db_block]

# UPLOAD GROUP
# The forwarded clock and its data leave through output pads of about 4.5 ns and must reach the board
# within 1.5 ns of each other. Their registers, the test multiplexers of data 7:0 and one pad driver
# for each port are placed together at the mouth of the south channel, next to the upload pads, so
# that one branch of the clock tree serves them and no pad wire runs up the channel.
set groups {}
foreach port [concat upload_clk upload_valid [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat "upload_data\[$bit\]" }]] {
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  set cells [list [$driver getInst]]
  if {![[[$driver getInst] getMaster] isSequential]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set source [[$input getNet] getFirstOutput]
        if {$source eq "NULL"} {
          continue
        }
        set master [[$source getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          set cells [linsert $cells 0 [$source getInst]]
        }
      }
    }
  }

  # Pad driver, kept as built: repair would otherwise buffer or delay each route its own way.
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$pad getName]/c2p] \
    -buffer_name upload_drive -net_name upload_pad]
  set buffer [$block findInst [get_full_name $buffer]]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
  lappend cells $buffer
  lappend groups [list [[$pad getBBox] xMin] $cells]
}

# CHANNEL ROWS
set west [[$block findInst "g_pair\[1\].u_pair"] getBBox]
set east [[$block findInst "g_pair\[3\].u_pair"] getBBox]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$x >= [$west xMax] && $x < [$east xMin] && $y < [$west yMax]} {
    lappend rows [list $y $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]

# Taps and other fixed cells already in those rows.
set low [[[lindex $rows 0] getBBox] yMin]
set high [expr {$low + [ord::microns_to_dbu 100]}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] \
        && [$box yMin] >= $low && [$box yMin] < $high} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# PLACEMENT
# One group a row, from the bottom, in the order of the pads from west to east.
set site [[[lindex $rows 0] getSite] getWidth]
set index 0
foreach group [lsort -integer -index 0 $groups] {
  set cells [lindex $group 1]
  set width [tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]]
  while 1 {
    set row [lindex $rows $index]
    set box [$row getBBox]
    set x [$box xMin]
    set busy [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
    foreach span $busy {
      if {$x + $width > [lindex $span 0] && $x < [lindex $span 1]} {
        set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site - 1) / $site) * $site}]
      }
    }
    incr index
    if {$x + $width <= [$box xMax]} {
      break
    }
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set partition $::env(PARTITION_HEIGHT)
set band $::env(BAND_HEIGHT)
set core $::env(PARTITION_ORIGIN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# The pad cell whose pad pin carries a chip port.
proc pad_of {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad cell on port $port"
}

# Supply pads of one edge, by kind and name.
proc supplies {edge} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName]] &&
        [string match *_${edge}* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc supply_pad {name} {
  regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# Pads at the given centres along one row; a pad is placed by its lower end.
proc place_row {row names centres} {
  foreach name $names centre $centres {
    place_pad -row $row -location [expr {$centre - $::env(IO_WIDTH) / 2.0}] $name
  }
}

# WEST AND EAST
# Each channel pad faces its partition's pad pin group: 80 um apart from 60 um inside the partition's
# outer edge. The south partitions are mirrored, so their bits count northwards.
set south_bits {}
set north_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south_bits [expr {$core + 60.0 + 80.0 * $bit}]
  lappend north_bits [expr {$core + 2 * $partition + $band - 60.0 - 80.0 * $bit}]
}
set low [expr {[lindex $south_bits end] + 100.0}]
set high [expr {[lindex $north_bits end] - 100.0}]
set band_slots [lmap index {0 1 2 3} { expr {$low + ($high - $low) * $index / 3.0} }]
foreach {row first second} {IO_WEST 0 8 IO_EAST 16 24} {
  place_row $row [lmap bit {0 1 2 3 4 5 6 7} { pad_of "chan_io\[[expr {$first + $bit}]\]" }] $north_bits
  place_row $row [lmap bit {0 1 2 3 4 5 6 7} { pad_of "chan_io\[[expr {$second + $bit}]\]" }] $south_bits
}
# The core pair takes the two lower slots. Only the north edge has core pads above the band, and with
# the pair higher up the core current of the south half ran up the pad ring's edges to it.
place_row IO_WEST {u_pad_vdd_west u_pad_vss_west u_pad_iovdd_west u_pad_iovss_west} $band_slots
place_row IO_EAST {u_pad_vdd_east u_pad_vss_east u_pad_iovdd_east u_pad_iovss_east} $band_slots

# SOUTH
# The upload pads form one cluster at the south channel, so that their routes from the upload
# registers match. All 18 switch on one edge, so the I/O supply pair sits in the middle of the
# cluster, nine pads on each side. The kit's supply pads hold contacts 0.085 um from a side edge,
# which against another pad's contacts break the contact spacing, so a supply pad never abuts
# another pad: the narrowest filler stands between them (checked after the fill below).
set supply_gap 1.0
set south [concat [lmap bit {0 1 2 3 4 5 6 7} { pad_of "upload_data\[$bit\]" }] [pad_of upload_clk] \
  [supplies south] \
  [pad_of upload_valid] [lmap bit {8 9 10 11 12 13 14 15} { pad_of "upload_data\[$bit\]" }]]
set centre [expr {$die_width / 2.0}]
set lower [expr {$centre - (80.0 * 20 + 3 * $supply_gap) / 2.0}]
set south_centres {}
set previous ""
foreach name $south {
  if {$previous ne "" && ([supply_pad $name] || [supply_pad $previous])} {
    set lower [expr {$lower + $supply_gap}]
  }
  lappend south_centres [expr {$lower + 40.0}]
  set lower [expr {$lower + 80.0}]
  set previous $name
}
place_row IO_SOUTH $south $south_centres

# NORTH
# Signal pads gather round core_clk at the centre, above the north channel. spi_sclk sits next to it,
# since the SPI tree's root buffer stands in that channel too: from 400 um away the pad's own output
# took its edge past the clock-path limit. The supply pads spread out along both sides in whole pairs,
# two core pairs and an I/O pair west, a core and an I/O pair east.
set signals [lmap port {test_mode spi_cs_n spi_mosi spi_miso spi_sclk core_clk rst_n scan_en trig_in trig_out} { pad_of $port }]
place_row IO_NORTH $signals [lmap index [lsearch -all $signals *] { expr {$centre + 80.0 * ($index - 5)} }]
set north [supplies north]
set west_end [expr {$centre - 80.0 * 5 - 100.0}]
set east_end [expr {$centre + 80.0 * 4 + 100.0}]
set step [expr {($west_end - 460.0) / 5.0}]
place_row IO_NORTH [lmap index {4 7 0 2 5 8} { lindex $north $index }] \
  [lmap index {0 1 2 3 4 5} { expr {460.0 + $step * $index} }]
place_row IO_NORTH [lmap index {1 3 6 9} { lindex $north $index }] \
  [lmap index {0 1 2 3} { expr {$east_end + $step * $index} }]

# CORNERS, FILL AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
# No supply pad may abut another pad (see SOUTH).
foreach supply [$block getInsts] {
  if {![supply_pad [$supply getName]]} {
    continue
  }
  set a [$supply getBBox]
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {$other ne $supply && [string match sg13g2_IOPad* [[$other getMaster] getName]] &&
        [$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]} {
      error "supply pad [$supply getName] abuts pad [$other getName]"
    }
  }
}
connect_by_abutment
set pads [lmap inst [$block getInsts] {
  expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]
remove_io_rows

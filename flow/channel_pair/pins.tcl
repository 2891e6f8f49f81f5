set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Spreads the pins evenly between two points of one edge, in the order given.
proc place_row {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $along] -pin_size {0.8 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $along 0] -pin_size {0.3 0.8} -force_to_die_boundary }
    }
    incr index
  }
}

# PAD EDGE
# One group a pad bit, north to south at the 80 um pad pitch, so that each group faces its pad in every
# orientation. Each scan input sits beside bit 0 of its channel, the pad it enters on.
for {set bit 0} {$bit < 8} {incr bit} {
  set y [expr {$height - 60.0 - 80.0 * $bit}]
  place_row [list "pad_in\[$bit\]" "pad_out\[$bit\]" "pad_oe\[$bit\]"] west [expr {$y + 6.0}] [expr {$y - 6.0}]
  if {$bit % 4 == 0} {
    place_row [list "scan_in\[[expr {$bit / 4}]\]"] west [expr {$y - 12.0}] [expr {$y - 12.0}]
  }
}

# BAND EDGE
# All band pins sit on the half next to the chip's central column, so that no partition wire in the top
# passes over a staging SRAM at the outer end of the band. Clock and test pins take the corner, then come
# the record upload and trigger ports, the timestamp, the register port and the BIST bus.
place_row {clk rst_n test_mode scan_en} south [expr {$width - 30}] [expr {$width - 60}]
set band_pins [concat \
  [ports rec_avail*] [ports rec_pop*] rec_valid rec_chan [ports rec_data*] \
  trig_mark [ports trig_hit*] [ports time_count*] chan_reset \
  reg_req reg_write [ports reg_addr*] [ports reg_wdata*] reg_ack [ports reg_rdata*] \
  bist_enable bist_clear bist_write bist_read [ports bist_background*] [ports bist_addr*] [ports bist_fail*] bist_done \
  [ports scan_out*]]
place_row $band_pins south [expr {$width - 70}] [expr {$width / 2.0}]

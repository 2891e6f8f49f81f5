foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NORTH EDGE AROUND THE MIDDLE SUPPLY PAIR
# The moved bond pads and their joins, the ring and the jumpers down to the north partitions.
set pad [$block findInst $::env(PICTURE_PAD)]
if {$pad eq "NULL"} {
  error "no instance $::env(PICTURE_PAD)"
}
set die [$block getDieArea]
set centre [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]
set half [expr {250 * $micron}]
set area [list [ord::dbu_to_microns [expr {$centre - $half}]] [ord::dbu_to_microns [expr {[$die yMax] - 470 * $micron}]] \
  [ord::dbu_to_microns [expr {$centre + $half}]] [ord::dbu_to_microns [$die yMax]]]
puts "METAL PICTURE around [$pad getName] in $area um"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/TopVia2" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 800 $::env(PICTURE_LAYOUT)

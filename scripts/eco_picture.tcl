foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ECO CELLS
# The cells that the ECO added, from its record, drawn highlighted over the placed cells around them.
set added {}
set record [open $::env(PICTURE_RECORD)]
while {[gets $record line] >= 0} {
  lassign [split $line " "] kind name master
  if {$kind eq "added" && ![string match sg13g2_fill* $master]} {
    lappend added $name
  }
}
close $record

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst $name 0
}
set margin [expr {15 * [$block getDbUnitsPerMicron]}]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
  [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
puts "ECO PICTURE [llength $added] added cells in $area um"

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/Metal1" color "#303a50"
save_image -area $area -width 800 $::env(PICTURE_LAYOUT)

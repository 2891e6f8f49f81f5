foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
lassign $area left bottom right top
set width 800
set pixel [expr {[ord::dbu_to_microns [$die dx]] / $width}]

# LAYERS AND OBJECTS
# Supply wiring, pins and macro outlines only, because the signal routing would cover the picture.
# The Metal1 rails, which mark the rows, are dimmed so that the straps stand out.
gui::set_display_controls "*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true
gui::set_display_controls "Instances/Physical/Cover" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Layers/Metal1" color "#303a50"

# MACRO NAMES
set unit_names {
  {^g_channel\[(\d+)\]\.u_channel\.u_(\w+)\..*} {channel \1 \2}
  {^g_pair\[(\d+)\]\.u_pair$} {pair \1}
  {^u_staging\.g_bank\[(\d+)\]\..*} {staging \1}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern replacement} $unit_names {
    regsub $pattern $name $replacement name
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {_(\d+x\d+)_} [$master getName] -> size]} {
    gui::add_label $x [expr {$y + 8 * $pixel}] $name center white 12
    gui::add_label $x [expr {$y - 8 * $pixel}] $size center white 12
  } else {
    gui::add_label $x $y $name center white 14
  }
}

# PIN MARKERS
# A signal pin narrower than a few pixels would not show, so an arrow marks it on its edge.
set markers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]] > 3 * $pixel} {
      continue
    }
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
    switch [lindex [lsort -real -indices $distances] 0] {
      0 { lappend markers [gui::add_label $left $y "\u25b6" "left center" yellow 8] }
      1 { lappend markers [gui::add_label $right $y "\u25c0" "right center" yellow 8] }
      2 { lappend markers [gui::add_label $x $bottom "\u25b2" "bottom center" yellow 8] }
      3 { lappend markers [gui::add_label $x $top "\u25bc" "top center" yellow 8] }
    }
  }
}

save_image -area $area -width $width $::env(PICTURE_LAYOUT)

# PLACEMENT DENSITY
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true
gui::set_display_controls "Instances/Physical/Cover" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
foreach marker $markers {
  gui::delete_label $marker
}
save_image -area $area -width $width $::env(PICTURE_DENSITY)

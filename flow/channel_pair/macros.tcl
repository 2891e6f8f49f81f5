set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# SRAM ROW
# West to east: the emulator images at the pad end, then the rings. Each pair is sorted by channel.
set images {}
set rings {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32* { lappend images $inst }
    RM_IHPSG13_1P_512x32* { lappend rings $inst }
  }
}
set row [concat $images $rings]

set edge [expr {ceil(40.0 / 0.48) * 0.48}]
set total 0.0
foreach inst $row {
  set total [expr {$total + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set gap [expr {floor(($width - 2 * $edge - $total) / ([llength $row] - 1) / 0.48) * 0.48}]
if {$gap < 20.0} {
  error "SRAM row: $gap um between macros, 20 um needed; widen the partition"
}

# Pin edges face south into the logic (R0). Macro widths are whole sites, so the row stays on the site grid.
set x $edge
foreach inst $row {
  set master [$inst getMaster]
  set y [expr {$height - $::env(SRAM_NORTH_MARGIN) - [ord::dbu_to_microns [$master getHeight]]}]
  set y [expr {floor($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]] + $gap}]
}

# KEEP-OUTS
# No cells between the macros, beside them or above them, and a 6 um channel at the pin edge for its wiring.
set left 0
foreach inst $row index [lrange [concat $row {{}}] 1 end] {
  set box [$inst getBBox]
  set right [expr {$index eq "" ? [$die xMax] : [[$index getBBox] xMin]}]
  odb::dbBlockage_create $block $left [expr {[$box yMin] - [ord::microns_to_dbu 6]}] $right [$die yMax]
  set left [$box xMax]
}

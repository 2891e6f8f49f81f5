set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# SRAM COLUMNS
# Emulator images in the west column at the pad end, rings in the east column. Sorted by name, so
# channel 2p takes the north row beside its own pads and channel 2p+1 the row below.
set images {}
set rings {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32* { lappend images $inst }
    RM_IHPSG13_1P_512x32* { lappend rings $inst }
  }
}

set edge [expr {ceil(40.0 / 0.48) * 0.48}]
set image_width [ord::dbu_to_microns [[[lindex $images 0] getMaster] getWidth]]
set ring_width [ord::dbu_to_microns [[[lindex $rings 0] getMaster] getWidth]]
set ring_height [ord::dbu_to_microns [[[lindex $rings 0] getMaster] getHeight]]
set ring_x [expr {floor(($width - $edge - $ring_width) / 0.48) * 0.48}]
if {$ring_x - $edge - $image_width < 20.0} {
  error "SRAM columns: [expr {$ring_x - $edge - $image_width}] um apart, 20 um needed; widen the partition"
}

# SRAM ROWS
# Both macros of a row hang from the same line, pin edges facing south (R0). The north row's pins
# face a strip of SRAM_ROW_GAP rows above the second row, whose pins face the main logic.
set row_top [expr {$height - $::env(SRAM_NORTH_MARGIN)}]
foreach image $images ring $rings {
  foreach inst [list $image $ring] x [list $edge $ring_x] {
    set y [expr {floor(($row_top - [ord::dbu_to_microns [[$inst getMaster] getHeight]]) / 3.78) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
  set row_top [expr {$row_top - $ring_height - $::env(SRAM_ROW_GAP)}]
}

# KEEP-OUTS
# The halo as a hard blockage round each macro, with a 6 um channel at the pin edge for its wiring. No
# cells between the north row and the die edge.
set margin [ord::microns_to_dbu 6]
foreach inst [concat $images $rings] {
  set box [$inst getBBox]
  set north [expr {$inst in [list [lindex $images 0] [lindex $rings 0]] ? [$die yMax] : [$box yMax] + $margin}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] $north
}

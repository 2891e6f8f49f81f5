set block [ord::get_db_block]
set x0 $::env(PARTITION_ORIGIN)
set y0 $::env(PARTITION_ORIGIN)
set width $::env(PARTITION_WIDTH)
set height $::env(PARTITION_HEIGHT)
set east [expr {$x0 + $width + $::env(CHANNEL_WIDTH)}]
set north [expr {$y0 + $height + $::env(BAND_HEIGHT)}]

# PARTITIONS
# One in each corner, each pad edge facing its pad row and each band edge facing the band. The east
# pair goes down to the site grid, because place_macro would round it up and widen the channels.
set row_x [ord::dbu_to_microns [lindex [[lindex [$block getRows] 0] getOrigin] 0]]
set east [expr {$row_x + floor(($east - $row_x) / 0.48) * 0.48}]
foreach {index x y orientation} [list 0 $x0 $north R0 1 $x0 $y0 MX 2 $east $north MY 3 $east $y0 R180] {
  place_macro -macro_name "g_pair\[$index\].u_pair" -location [list $x $y] -orientation $orientation
}

# STAGING SRAMS
# Unturned, one at each outer end of the band, flush with the partitions' outer edges and hung 2 um
# below the north partitions, pin edge facing south into the band logic. The partitions keep their
# band pins on the half next to the central column, so none of their wires passes over an SRAM.
set staging [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set master [[$block findInst [lindex $staging 0]] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set y [expr {floor(($north - 2.0 - $sram_height) / 3.78) * 3.78}]
set far [expr {$row_x + floor(($east + $width - $sram_width - $row_x) / 0.48) * 0.48}]
place_macro -macro_name [lindex $staging 0] -location [list $x0 $y] -orientation R0
place_macro -macro_name [lindex $staging 1] -location [list $far $y] -orientation R0

# KEEP-OUTS
# A 6 um channel round each SRAM, for the wiring at its pin edge.
foreach name $staging {
  set box [[$block findInst $name] getBBox]
  set margin [ord::microns_to_dbu 6]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# The plain channels carry the pad wiring to the band. A soft blockage keeps the placer's band logic out
# of them, whose nets would all have to leave through the 40 um mouth of a channel, and still lets the
# clock tree and repair put buffers on the long pad wires.
set core [$block getCoreArea]
set boxes [lmap index {0 1 2 3} { set box [[$block findInst "g_pair\[$index\].u_pair"] getBBox] }]
foreach {west east y_low y_high} [list \
    [lindex $boxes 0] [lindex $boxes 2] [[lindex $boxes 0] yMin] [$core yMax] \
    [lindex $boxes 1] [lindex $boxes 3] [$core yMin] [[lindex $boxes 1] yMax]] {
  set channel [odb::dbBlockage_create $block [$west xMax] $y_low [$east xMin] $y_high]
  $channel setSoft
}

set block [ord::get_db_block]
set x0 $::env(PARTITION_ORIGIN)
set y0 $::env(PARTITION_ORIGIN)
set width $::env(PARTITION_WIDTH)
set height $::env(PARTITION_HEIGHT)
set east [expr {$x0 + $width + $::env(CHANNEL_WIDTH)}]
set north [expr {$y0 + $height + $::env(BAND_HEIGHT)}]

# PARTITIONS
# One in each corner, each pad edge facing its pad row and each band edge facing the band.
foreach {index x y orientation} [list 0 $x0 $north R0 1 $x0 $y0 MX 2 $east $north MY 3 $east $y0 R180] {
  place_macro -macro_name "g_pair\[$index\].u_pair" -location [list $x $y] -orientation $orientation
}

# STAGING SRAMS
# Unturned, one each side of the 200 um central column, pin edge facing south into the band logic
# with 75 um of rows below it.
set centre [expr {$x0 + $width + $::env(CHANNEL_WIDTH) / 2.0}]
set staging [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $staging 0]] getMaster] getWidth]]
set y [expr {floor(($y0 + $height + 75.0) / 3.78) * 3.78}]
place_macro -macro_name [lindex $staging 0] -location [list [expr {$centre - 100.0 - $sram_width}] $y] -orientation R0
place_macro -macro_name [lindex $staging 1] -location [list [expr {$centre + 100.0}] $y] -orientation R0

# KEEP-OUTS
# A 6 um channel along each SRAM pin edge for its wiring.
foreach name $staging {
  set box [[$block findInst $name] getBBox]
  set margin [ord::microns_to_dbu 6]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

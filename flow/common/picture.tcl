set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {$::env(STAGE_LEVEL) eq "top"} {
  read_lef $kit/lef/sg13g2_io.lef
  read_lef $kit/lef/bondpad_70x70.lef
  read_lef $::env(PAIR_LEF)
}
read_def $::env(STAGE_DEF)
save_image -width 1600 [file rootname $::env(STAGE_DEF)].png

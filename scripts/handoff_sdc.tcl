foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $::env(HANDOFF_SPEF_STEM)_$corner.spef
}

set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)

foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach corner $::env(HANDOFF_CORNERS) {
    puts [format "CLOCK %s %s %s mean arrival at the registers %.3f ns" [[ord::get_db_block] getName] $name $corner \
      [mean_clock_arrival $name $corner]]
  }
}

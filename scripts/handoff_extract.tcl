foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
define_process_corner -ext_model_index 0 X
if {[info exists ::env(HANDOFF_PAD_JOINS)]} {
  source $::env(HANDOFF_PAD_JOINS)
  if {[check_pad_joins] > 0} {
    error "handoff: bond pads not joined"
  }
  source $::env(HANDOFF_EXTRACT)
} else {
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
}
write_spef $::env(HANDOFF_SPEF)

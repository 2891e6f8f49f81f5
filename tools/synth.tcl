lassign $argv top out sdc
set files {}
set parameters {}
set boxes {}
foreach word [lrange $argv 3 end] {
  if {[regexp {^blackbox=(.+)$} $word -> name]} {
    lappend boxes $name
  } elseif {[regexp {^[A-Z_]+=} $word]} {
    lappend parameters $word
  } else {
    lappend files $word
  }
}
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Pads only where the RTL places them, and no clock gates beyond the instantiated ones.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that the layout and the RTL pair by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Modules are optimised across their borders but each cell keeps its module's path, for counts by unit.
set_keep_hierarchy -all -across
set options [list -top $top -include rtl/common]
foreach parameter $parameters { lappend options -parameter $parameter }
foreach box $boxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out
synthesize -stages $out/stages
write_netlist -flat -paths $out/synth.v

# REPORTS
report_design_area
report_cell_usage
report_checks -path_count 5

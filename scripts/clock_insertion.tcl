set corner $::env(INSERTION_CORNER)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

proc require {path} {
  if {![file readable $path]} {
    puts "INSERTION ERROR: missing input $path"
    exit 2
  }
  return $path
}

# INPUTS
read_liberty [require $platform/lib/sg13g2_stdcell_$cell_corner.lib]
read_liberty [require $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]
read_liberty [require $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
read_db [require $::env(INSERTION_DB)]
read_sdc [require $::env(INSERTION_SDC)]
source $platform/setRC.tcl
read_spef [require $::env(INSERTION_SPEF)]
set_propagated_clock [all_clocks]

# REGISTER ARRIVALS
# Flip-flops only: SRAM clock pins run early and lockup latches on the falling edge by design. A
# flop whose clock net is driven by a delay cell is clocked late on purpose and kept apart too.
set bulk {}
set late {}
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "INSERTION ERROR: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[string match *dly* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend late $arrival
  } else {
    lappend bulk $arrival
  }
}
if {[llength $bulk] < 100} {
  puts "INSERTION ERROR: only [llength $bulk] registers found"
  exit 1
}
set bulk [lsort -real $bulk]
set late [lsort -real $late]
puts [format "INSERTION %s registers %d min %.4f max %.4f" $corner [llength $bulk] [lindex $bulk 0] [lindex $bulk end]]
if {[llength $late]} {
  puts [format "INSERTION %s late %d min %.4f max %.4f" $corner [llength $late] [lindex $late 0] [lindex $late end]]
}

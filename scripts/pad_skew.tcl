set corner $::env(SKEW_CORNER)
set failures 0

proc fail {reason} {
  incr ::failures
  puts "FAIL $::corner $reason"
}

proc finish {} {
  puts "DONE $::corner [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# Escapes the brackets of a name for use in a search pattern.
proc pattern {name} {
  string map {[ \\[ ] \\]} $name
}

# INPUTS
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_parasitics $::env(FLAT_TOP_SPEF)
set pair_netlist $::env(FLAT_PAIR_NETLIST)
set pair_parasitics $::env(FLAT_PAIR_SPEF)
set sdc $::env(SKEW_SDC)
set kit $::env(PLATFORM_DIR)/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set libraries [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $kit/sg13g2_stdcell_fast_1p32V_m40C.lib $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "unknown corner"
    finish
  }
}
foreach file [list $top_netlist $top_parasitics $pair_netlist $pair_parasitics $sdc {*}$libraries] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {$failures} {
  finish
}

# NETLISTS
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $pair_netlist
if {![link_design -no_black_boxes elbe_top]} {
  fail "unlinked cells in elbe_top"
  finish
}
set instances {}
foreach pair {0 1 2 3} {
  set instance "g_pair\[$pair\].u_pair"
  set cells [get_cells -quiet [pattern $instance]]
  if {![llength $cells] || [get_property $cells ref_name] ne "channel_pair"} {
    fail "no channel_pair instance $instance"
  }
  lappend instances $instance
}
if {$failures} {
  finish
}

# PARASITICS
# One extraction serves both corners. The partition's file is read once for each instance.
if {[catch {read_spef $top_parasitics} message]} {
  fail "top parasitics not read: $message"
}
foreach instance $instances {
  if {[catch {read_spef -path $instance $pair_parasitics} message]} {
    fail "partition parasitics not read for $instance: $message"
  }
}
if {$failures} {
  finish
}

# A chip port and the pad pin of an I/O cell drive the bond pad's own metal, which the top's
# extraction leaves out on purpose. Every other driver on a measured path must have parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set part ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set part full
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set part partial
    continue
  }
  set name [string map {\\ ""} [string trim $line]]
  if {$name ne "" && $part ne ""} {
    dict set unannotated $name $part
  }
}

# CONSTRAINTS
if {[catch {read_sdc $sdc} message]} {
  fail "constraints not read: $message"
  finish
}
set_propagated_clock [all_clocks]

# 5% OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The channel pads are timed from a change at the pad with no board delay. The bound and the hold
# false path of the asynchronous inputs are taken off, so that the earliest arrival is timed too.
set channel_pads [get_ports {chan_io[*]}]
unset_path_exceptions -from $channel_pads
set_input_delay -clock core_clk 0.0 $channel_pads

# ARRIVALS
# Channel k has chan_io[4k+3:4k] (SCL or SCLK, SDA or MOSI, MISO, CS_n), which enter partition
# k/2 on pad_in[4(k%2)+3:4(k%2)]. Each pad is traced from the port through the partition pin to
# the D pin of its own first stage, and a path that ends anywhere else is a failure.
set names {SCL/SCLK SDA/MOSI MISO CS_n}
for {set channel 0} {$channel < 8} {incr channel} {
  set instance [lindex $instances [expr {$channel / 2}]]
  for {set pad 0} {$pad < 4} {incr pad} {
    set bit [expr {4 * $channel + $pad}]
    set label "channel $channel chan_io\[$bit\] ([lindex $names $pad])"
    set port [get_ports "chan_io\[$bit\]"]
    set pin [get_pins -quiet "[pattern $instance]/pad_in\\\[[expr {$bit % 8}]\\\]"]
    set stage [get_cells -quiet "[pattern $instance]/g_channel\\\[[expr {$channel % 2}]\\\].u_channel.u_bus.u_sampler.g_pad\\\[$pad\\\].u_sync.stage1*"]
    if {[llength $pin] != 1 || [llength $stage] != 1} {
      fail "$label: [llength $pin] partition pins and [llength $stage] first stages found"
      continue
    }
    set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]

    set ends [find_timing_paths -from $port -through $pin -path_delay max -group_path_count 100 -endpoint_path_count 1]
    set endpoints [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]
    if {$endpoints ne [list [get_full_name $data]]} {
      fail "$label: reaches [join $endpoints {, }] rather than [get_full_name $data] alone"
      continue
    }

    # Latest and earliest arrival of each edge, counted from the port's own arrival
    set arrivals {}
    set clock {}
    set drivers {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_from $port -through $pin -to $data -path_delay $side]
        if {$path eq ""} {
          fail "$label: no $side path from a $edge at the pad"
          continue
        }
        set points [get_property $path points]
        lappend arrivals [format %.4f [expr {[get_property $path arrival] - [get_property [lindex $points 0] arrival]}]]
        if {$side eq "max"} {
          set clock [format %.4f [get_property [$path target_clk_path] arrival]]
        }
        foreach point $points {
          set driver [get_property $point pin]
          if {[get_property $driver direction] ne "input"} {
            lappend drivers [get_full_name $driver]
          }
        }
      }
    }
    if {[llength $arrivals] != 4} {
      continue
    }

    foreach name [lsort -unique $drivers] {
      if {[dict exists $unannotated $name] && $name ne "chan_io\[$bit\]" && ![string match */pad $name]} {
        fail "$label: driver $name has [expr {[dict get $unannotated $name] eq "full" ? "no" : "partial"}] parasitics"
      }
    }
    puts "SKEW $corner $channel $pad chan_io\[$bit\] [join $arrivals] $clock [get_full_name $data]"
  }
}

# The latest and the earliest pad path in full, for reading
set through [get_pins {g_pair*/pad_in[*]}]
report_checks -from $channel_pads -through $through -path_delay max -fields {slew cap} -digits 3
report_checks -from $channel_pads -through $through -path_delay min -fields {slew cap} -digits 3
finish

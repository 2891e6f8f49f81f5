# INPUTS
set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]
set supply_volts 1.08
file mkdir $out

proc require {path} {
  if {![file readable $path]} {
    puts "POWER GRID ERROR: missing input $path"
    exit 2
  }
  return $path
}

set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty [require $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [require $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty [require $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
if {$level eq "elbe_top"} {
  read_liberty [require $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  read_liberty [require $::env(POWER_PAIR_LIB)]
}
read_db [require $::env(POWER_DB)]
read_sdc [require $::env(POWER_SDC)]
source $platform/setRC.tcl
read_spef [require $::env(POWER_SPEF)]

# Scaled activity for the failing case: a faster core clock raises every dynamic current alike.
if {$scale != 1.0} {
  set clock [get_clocks core_clk]
  create_clock -name core_clk -period [expr {[get_property $clock period] / $scale}] [get_property $clock sources]
}

# MBIST ACTIVITY
# The first March C- element writes every macro in every cycle, all 18 at once, and writing costs the
# most energy per access. The logic stays at the default rate of 0.1 transitions per cycle, a margin
# because chan_reset holds both channels still during the run.
set macros [get_cells -hier -filter "ref_name =~ RM_IHPSG13_1P_*"]
foreach macro $macros {
  set name [get_full_name $macro]
  foreach pin {A_BIST_EN A_BIST_MEN A_BIST_WEN} {
    set_power_activity -pins [get_pins $name/$pin] -activity 0 -duty 1
  }
  foreach pin {A_BIST_REN A_MEN A_WEN A_REN} {
    set_power_activity -pins [get_pins $name/$pin] -activity 0 -duty 0
  }
  # Every address and data bit is taken to toggle each cycle, above the counter's real rate.
  set_power_activity -pins [get_pins $name/A_BIST_ADDR*] -activity 1
  set_power_activity -pins [get_pins $name/A_BIST_DIN*] -activity 1
}
puts "MBIST activity on [llength $macros] macros"

# The channel and upload pads hold still while the run keeps the channels and the upload port in reset.
if {$level eq "elbe_top"} {
  set pad_inputs [get_pins -hier -filter "lib_pin_name == c2p || lib_pin_name == c2p_en"]
  set_power_activity -pins $pad_inputs -activity 0
  puts "quiet pad inputs [llength $pad_inputs]"
}

report_power > $out/power.rpt
report_power -instances $macros >> $out/power.rpt

# PARTITIONS AT THE TOP
# The abstract carries no power: each partition draws what its own run of this script measured.
if {$level eq "elbe_top"} {
  set measured [string trim [read [open [require $::env(POWER_PAIR_POWER)]]]]
  if {![string is double -strict $measured] || $measured <= 0} {
    puts "POWER GRID ERROR: no partition power in $::env(POWER_PAIR_POWER)"
    exit 2
  }
  foreach partition [get_cells -hier -filter "ref_name == channel_pair"] {
    set_pdnsim_inst_power -inst [get_full_name $partition] -power [expr {$measured * $scale}]
  }
  puts "partition power [format %.4f [expr {$measured * $scale}]] W each"
}

# GRID SHAPES
# Each wire and via of a supply net goes to a file, so that every resistor of the solution can be
# held to the width or cut area that carries it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc microns {box} {
  global dbu
  return [format "%.4f,%.4f,%.4f,%.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc write_shapes {net file} {
  set channel [open $file w]
  puts $channel "kind,layer,xmin,ymin,xmax,ymax,cuts,cut_area"
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        puts $channel "wire,[[$shape getTechLayer] getName],[microns $shape],0,0"
        continue
      }
      set cuts 0
      set cut_area 0.0
      set cut_layer ""
      foreach part [$shape getViaBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] ne "CUT"} {
          puts $channel "pad,[$layer getName],[microns $part],0,0"
          continue
        }
        incr cuts
        set cut_layer [$layer getName]
        set cut_area [expr {[$part getDX] * [$part getDY] / $::dbu / $::dbu}]
      }
      puts $channel "via,$cut_layer,[microns $shape],$cuts,[format %.5f $cut_area]"
    }
  }
  close $channel
}

set channel [open $out/macros.csv w]
puts $channel "name,xmin,ymin,xmax,ymax"
# Macros, pad cells and bond pads: their own supply metal is the kit's or the partition's, checked there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(PAD|COVER)} [[$inst getMaster] getType]]} {
    puts $channel "[$inst getName],[microns [$inst getBBox]]"
  }
}
close $channel

# SOURCES
# The partition is fed at its TopMetal1 pins. At the top every strap end that reaches into the pad row
# is a source, and the pad ring between the supply pads is taken as ideal.
proc pad_row_sources {net file volts} {
  global block
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] || [string match sg13g2_Corner [[$inst getMaster] getName]]} {
      lappend pads [$inst getBBox]
    }
  }
  set channel [open $file w]
  set count 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      foreach pad $pads {
        set x0 [expr {max([$shape xMin], [$pad xMin])}]
        set y0 [expr {max([$shape yMin], [$pad yMin])}]
        set x1 [expr {min([$shape xMax], [$pad xMax])}]
        set y1 [expr {min([$shape yMax], [$pad yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} {
          continue
        }
        set size [expr {min($x1 - $x0, $y1 - $y0) / $::dbu}]
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2.0 / $::dbu}] \
          [expr {($y0 + $y1) / 2.0 / $::dbu}] $size $volts]
        incr count
        break
      }
    }
  }
  close $channel
  return $count
}

# SUPPLY PADS
proc write_supply_pads {file} {
  global block
  set channel [open $file w]
  puts $channel "net,name,x,y"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
      continue
    }
    set box [$inst getBBox]
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    puts $channel [format "%s,%s,%.3f,%.3f" $net [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  close $channel
}

# IR DROP AND CURRENTS
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
if {$level eq "elbe_top"} {
  write_supply_pads $out/supply_pads.csv
}

foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "POWER GRID ERROR: no net $net_name"
    exit 2
  }
  write_shapes $net $out/shapes_$net_name.csv

  set source_args {-source_type FULL}
  if {$level eq "elbe_top"} {
    set count [pad_row_sources $net $out/sources_$net_name.csv $volts]
    puts "$net_name sources $count"
    if {$count == 0} {
      puts "POWER GRID ERROR: no $net_name strap reaches the pad row"
      exit 2
    }
    set source_args [list -vsrc $out/sources_$net_name.csv]
  }

  # A grid that is cut off stops the solver: go on to the other net, so that both are reported.
  puts "POWER GRID NET $net_name"
  if {[catch {analyze_power_grid -net $net_name {*}$source_args -enable_em -em_outfile $out/em_$net_name.csv \
      -voltage_file $out/voltage_$net_name.csv -error_file $out/unconnected_$net_name.txt} message]} {
    puts "POWER GRID ERROR: $net_name not solved ($message), see $out/unconnected_$net_name.txt"
    set failed 1
  }
}
if {[info exists failed]} {
  exit 1
}

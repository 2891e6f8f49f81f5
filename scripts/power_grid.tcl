# INPUTS
set level $::env(POWER_LEVEL)
set out $::env(POWER_OUT)
set activity [expr {[info exists ::env(POWER_CASE)] ? $::env(POWER_CASE) : "mbist"}]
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

if {$activity ni {mbist workload}} {
  puts "POWER GRID ERROR: unknown activity $activity"
  exit 2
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
if {$activity eq "mbist"} {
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
} else {
  puts "workload: default activity, the check scales it to the sign-off power figures"
}

report_power > $out/power_$activity.rpt
report_power -instances $macros >> $out/power_$activity.rpt

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc microns {box} {
  global dbu
  return [format "%.4f,%.4f,%.4f,%.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# TOP: SHAPES FOR THE OWN SOLVE
# The top's grid is solved outside from these files: every wire and via of both supplies, the supply
# pins of the pad ring, partitions and macros, the supply pads and each instance's power.
if {$level eq "elbe_top"} {
  set channel [open $out/cells_$activity.csv w]
  puts $channel "name,master,kind,xmin,ymin,xmax,ymax,power"
  set count 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getName] eq "channel_pair"} {
      set kind partition
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[string match PAD* [$master getType]]} {
      set kind pad
    } else {
      set kind cell
    }
    set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {$power <= 0 && $kind ne "partition"} {
      continue
    }
    puts $channel "[$inst getName],[$master getName],$kind,[microns [$inst getBBox]],$power"
    incr count
  }
  close $channel
  puts "instances with power $count"

  if {$activity eq "mbist"} {
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        puts "POWER GRID ERROR: no net $net_name"
        exit 2
      }

      # Wires and vias, each via with its two metals, cut layer, cut count and cut area
      set channel [open $out/grid_$net_name.csv w]
      puts $channel "kind,layer,bottom,top,xmin,ymin,xmax,ymax,cuts,cut_area,shape"
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          set type [$shape getWireShapeType]
          if {![$shape isVia]} {
            puts $channel "wire,[[$shape getTechLayer] getName],,,[microns $shape],0,0,$type"
            continue
          }
          set metals {}
          set cuts 0
          set cut_area 0.0
          set cut_layer ""
          foreach part [$shape getViaBoxes] {
            set layer [$part getTechLayer]
            if {[$layer getType] eq "CUT"} {
              incr cuts
              set cut_layer [$layer getName]
              set cut_area [expr {[$part getDX] * [$part getDY] / $dbu / $dbu}]
            } elseif {[lsearch $metals $layer] < 0} {
              lappend metals $layer
            }
          }
          set metals [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} $metals]
          if {[llength $metals] != 2 || $cuts == 0} {
            puts "POWER GRID ERROR: via of $net_name at [microns $shape] has no two metals and cuts"
            exit 2
          }
          puts $channel "via,$cut_layer,[[lindex $metals 0] getName],[[lindex $metals 1] getName],[microns $shape],$cuts,[format %.5f $cut_area],$type"
        }
      }
      close $channel

      # Supply pins of pad ring cells, partitions and macros, placed
      set channel [open $out/pins_$net_name.csv w]
      puts $channel "instance,master,kind,orient,layer,xmin,ymin,xmax,ymax"
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match PAD* [$master getType]]} {
          set kind pad
        } elseif {[$master getName] eq "channel_pair"} {
          set kind partition
        } elseif {[$master isBlock]} {
          set kind macro
        } else {
          continue
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
          # Pad fillers and corners carry the ring's rails by abutment, with no net on their pins.
          set pin_net [$iterm getNet]
          if {$pin_net eq "NULL" && $kind eq "pad"} {
            set pin_net [$block findNet [string toupper [[$iterm getMTerm] getName]]]
          }
          if {$pin_net ne $net} {
            continue
          }
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
              set layer [$box getTechLayer]
              if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
              }
              set rect [$box getBox]
              $transform apply $rect
              puts $channel "[$inst getName],[$master getName],$kind,[$inst getOrient],[$layer getName],[microns $rect]"
            }
          }
        }
      }
      close $channel
    }

    # Core supply pads, by the die edge they sit on
    set die [$block getDieArea]
    set channel [open $out/supply_pads.csv w]
    puts $channel "net,name,master,edge,xmin,ymin,xmax,ymax"
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
      }
      set box [$inst getBBox]
      set gaps [list [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north \
        [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east]
      set edge [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
      set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
      puts $channel "$net,[$inst getName],$master,$edge,[microns $box]"
    }
    close $channel
  }
  puts "POWER GRID DUMP $activity"
  exit 0
}

# PARTITION: SOLVED IN PLACE
# Each wire and via of a supply net goes to a file, so that every resistor of the solution can be
# held to the width or cut count that carries it.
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
# Macros: their own supply metal is the kit's, checked there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "[$inst getName],[microns [$inst getBBox]]"
  }
}
close $channel

# IR DROP AND CURRENTS
# The partition is fed at its TopMetal1 pins, each a source at the supply voltage.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "POWER GRID ERROR: no net $net_name"
    exit 2
  }
  write_shapes $net $out/shapes_$net_name.csv

  # A grid that is cut off stops the solver: go on to the other net, so that both are reported.
  puts "POWER GRID NET $net_name"
  if {[catch {analyze_power_grid -net $net_name -source_type FULL -enable_em -em_outfile $out/em_$net_name.csv \
      -voltage_file $out/voltage_$net_name.csv -error_file $out/unconnected_$net_name.txt} message]} {
    puts "POWER GRID ERROR: $net_name not solved ($message), see $out/unconnected_$net_name.txt"
    set failed 1
  }
}
if {[info exists failed]} {
  exit 1
}

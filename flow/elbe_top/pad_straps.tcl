# NORTH SUPPLY PAD STRAPS
# The ring reaches the east and west pads along its TopMetal2 stripes, but nothing joins its north
# edge to the supply pads there, which then feed the core only through the pad ring's own rails.
# Each north VDD pad gets TopMetal2 straps from the outer (VDD) ring to its TopMetal2 rail. Each
# north VSS pad gets TopMetal1 straps from the inner (VSS) ring, under the VDD ring, to its
# TopMetal1 rail, with TopVia2 arrays on the ring. Straps are 15 um wide, 10 um apart, under the
# 30 um width above which the kit wants slots.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

proc ring_top {block net_name layer} {
  set top ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box getDX] > [$box getDY] && ($top eq "" || [$box yMax] > [lindex $top 1])} {
        set top [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {$top eq ""} {
    error "pad straps: no TopMetal2 ring found for $net_name"
  }
  return $top
}

lassign [ring_top $block VDD $tm2] vdd_ring_bottom vdd_ring_top
lassign [ring_top $block VSS $tm2] vss_ring_bottom vss_ring_top

set ring_via ""
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2 &&
      [$box getDX] == 10 * $micron && [$box getDY] == 10 * $micron} {
    set ring_via $via
  }
}
if {$ring_via eq ""} {
  error "pad straps: no 10 um TopVia2 array among the grid's vias"
}

set straps {7.5 32.5 57.5}
set width [expr {15 * $micron}]
set vdd_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set counts {VDD 0 VSS 0}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} || ![string match *_north_* [$inst getName]]} {
    continue
  }
  set pad [$inst getBBox]
  foreach offset $straps {
    set x1 [expr {[$pad xMin] + round($offset * $micron)}]
    set x2 [expr {$x1 + $width}]
    if {$master eq "sg13g2_IOPadVdd"} {
      # The pad's TopMetal2 rail lies 141.5 to 156.5 um in from its bond edge.
      odb::dbSBox_create $vdd_wire $tm2 $x1 $vdd_ring_bottom $x2 [expr {[$pad yMax] - round(143.5 * $micron)}] STRIPE
      dict incr counts VDD
    } else {
      # The pad's TopMetal1 VSS rail lies 160 to 178 um in from its bond edge.
      odb::dbSBox_create $vss_wire $tm1 $x1 $vss_ring_bottom $x2 [expr {[$pad yMax] - round(162 * $micron)}] STRIPE
      odb::dbSBox_create $vss_wire $ring_via [expr {($x1 + $x2) / 2}] [expr {($vss_ring_bottom + $vss_ring_top) / 2}] STRIPE
      dict incr counts VSS
    }
  }
}

puts "north pad straps: [dict get $counts VDD] VDD, [dict get $counts VSS] VSS"
if {[dict get $counts VDD] != 9 || [dict get $counts VSS] != 9} {
  error "pad straps: expected three straps on each of three north VDD and three north VSS pads"
}

# WEST AND EAST STRIPE ENDS
# Every TopMetal2 stripe runs on past its ring leg, at its own width, onto the pad ring's TopMetal1
# rail of its net, with a TopVia2 array on the rail. A VDD stripe that meets the VDD pad ends on the
# pad's TopMetal2 rail without vias, because the pad's own TopVia2 arrays lie under that rail and its
# TopMetal2 further out is slotted.
proc supply_pad {block master side} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *_${side}* [$inst getName]]} {
      return $inst
    }
  }
  error "pad straps: no $master on the $side edge"
}

# The largest shape of the pad's pin on the net in the given layer, placed.
proc pin_box {inst net layer} {
  set best ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        if {$best eq "" || [$rect area] > [$best area]} {
          set best $rect
        }
      }
    }
  }
  if {$best eq ""} {
    error "pad straps: [$inst getName] has no [$layer getName] pin on [$net getName]"
  }
  return $best
}

# TopVia2 arrays of nine cuts across the 18 um rail, in one or two rows.
proc rail_via {block tech micron rows} {
  set name pad_rail_via_${rows}x9
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize [expr {round(0.9 * $micron)}]
  $params setYCutSize [expr {round(0.9 * $micron)}]
  $params setXCutSpacing [expr {round(1.06 * $micron)}]
  $params setYCutSpacing [expr {round(1.06 * $micron)}]
  $params setNumCutCols 9
  $params setNumCutRows $rows
  $params setXBottomEnclosure [expr {round(0.71 * $micron)}]
  $params setYBottomEnclosure [expr {round(0.5 * $micron)}]
  $params setXTopEnclosure [expr {round(0.5 * $micron)}]
  $params setYTopEnclosure [expr {round(0.5 * $micron)}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

set legs {}
set stripes {}
foreach net_name {VDD VSS} {
  dict set legs $net_name {}
  dict set stripes $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set type [$box getWireShapeType]
      set layer [$box getTechLayer]
      if {$type eq "RING" && $layer eq $tm1 && [$box getDY] > [$box getDX]} {
        dict lappend legs $net_name $box
      } elseif {$type eq "STRIPE" && $layer eq $tm2 && [$box getDX] > [$box getDY]} {
        dict lappend stripes $net_name $box
      }
    }
  }
}

set wires [dict create VDD $vdd_wire VSS $vss_wire]
set ends {}
set kept_vias 0
foreach side {west east} {
  set vdd_pad [supply_pad $block sg13g2_IOPadVdd $side]
  set pad_box [$vdd_pad getBBox]
  set landing [pin_box $vdd_pad [$block findNet VDD] $tm2]
  set row_cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match PAD* [[$inst getMaster] getType]] &&
        [$box xMin] == [$pad_box xMin] && [$box xMax] == [$pad_box xMax]} {
      lappend row_cells $box
    }
  }

  foreach net_name {VDD VSS} {
    set rail [pin_box $vdd_pad [$block findNet $net_name] $tm1]
    set leg_order [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $legs $net_name]]
    set leg [expr {$side eq "west" ? [lindex $leg_order 0] : [lindex $leg_order end]}]

    foreach stripe [dict get $stripes $net_name] {
      set y1 [$stripe yMin]
      set y2 [$stripe yMax]
      set on_pad [expr {$net_name eq "VDD" && $y2 > [$pad_box yMin] && $y1 < [$pad_box yMax]}]
      if {$on_pad && ($y1 < [$landing yMin] || $y2 > [$landing yMax])} {
        error "pad straps: VDD stripe at y [expr {$y1 / double($micron)}] meets the $side VDD pad off its TopMetal2"
      }
      set target [expr {$on_pad ? $landing : $rail}]
      if {$side eq "west"} {
        set stripe_end [$stripe xMin]
        set x1 [$target xMin]
        set x2 $stripe_end
      } else {
        set stripe_end [$stripe xMax]
        set x1 $stripe_end
        set x2 [$target xMax]
      }
      if {$stripe_end < [$leg xMin] || $stripe_end > [$leg xMax]} {
        error "pad straps: $net_name stripe at y [expr {$y1 / double($micron)}] stops short of its $side ring leg"
      }

      odb::dbSBox_create [dict get $wires $net_name] $tm2 $x1 $y1 $x2 $y2 STRIPE
      dict incr ends "$net_name $side"
      if {$on_pad} {
        continue
      }

      # The pad ring cells' LEF obstructions reach 80 um along the row whatever the cell's width, and
      # the router takes a via across two cells for a short. Such a via keeps to the larger part.
      set part {0 0}
      foreach box $row_cells {
        set low [expr {max($y1, [$box yMin])}]
        set high [expr {min($y2, [$box yMax])}]
        if {$high - $low > [lindex $part 1] - [lindex $part 0]} {
          set part [list $low $high]
        }
      }
      lassign $part low high
      set rows [expr {min(2, int(($high - $low - 2 * 0.5 * $micron + 1.06 * $micron) / (1.96 * $micron)))}]
      if {$rows < 1} {
        error "pad straps: no room for a TopVia2 row under the $net_name stripe at y [expr {$y1 / double($micron)}]"
      }
      if {$high - $low < $y2 - $y1} {
        incr kept_vias
      }
      odb::dbSBox_create [dict get $wires $net_name] [rail_via $block $tech $micron $rows] \
        [expr {([$rail xMin] + [$rail xMax]) / 2}] [expr {($low + $high) / 2}] STRIPE
    }
  }
}

puts "west and east stripe ends: [join [lmap {key count} $ends { string cat $key " " $count }] {, }],\
  $kept_vias vias kept to one pad ring cell"
foreach {key count} $ends {
  if {$count != 45} {
    error "pad straps: $count $key stripe ends, expected 45"
  }
}

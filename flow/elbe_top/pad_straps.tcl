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

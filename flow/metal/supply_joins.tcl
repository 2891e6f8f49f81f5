# NORTH RING JUMPERS
# The north edge of the core ring meets the grid only at its corners and at the middle TopMetal1
# stripe, so the north supply pads feed little of the core. Every vertical TopMetal1 supply line that
# ends just below the ring (a pin of a north partition, or a stripe of the band between them) gets a
# TopMetal1 jumper up to its net's ring edge, with a TopVia2 array under that edge. The VDD jumpers
# pass under the inner (VSS) ring, which is TopMetal2 only. The inner ring is also widened in
# TopMetal2 toward the core, and each VSS jumper ties into the widening with an array of its own.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tv2 [$tech findLayer TopVia2]
set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
dict for {name net} $nets {
  if {$net eq "NULL"} {
    error "supply joins: no net $name"
  }
}

# Pin ends and stripe ends farther below the ring than this belong to the south row.
set reach [expr {50 * $micron}]
# The kit wants slots in TopMetal1 and TopMetal2 lines wider than 30 um.
set widest [expr {30 * $micron}]
# Jumpers are 20 um wide where there is room, which leaves 10 um between neighbours on the pins'
# 30 um pitch, otherwise 10 um or as wide as the line they continue.
set jumper_width [expr {20 * $micron}]
# TopMetal2 lines wider than 5 um keep 5 um apart over a parallel run of 50 um (TM2.bR).
set wide_space [expr {5 * $micron}]

# NORTH RING EDGES
proc north_edge {block net layer} {
  set edge ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box getDX] > [$box getDY] && ($edge eq "" || [$box yMax] > [$edge yMax])} {
        set edge $box
      }
    }
  }
  if {$edge eq ""} {
    error "supply joins: no [$layer getName] ring on [$net getName]"
  }
  return $edge
}

set rings [dict create]
dict for {name net} $nets {
  dict set rings $name [north_edge $block $net $tm2]
}
set inner [dict get $rings VSS]
set outer [dict get $rings VDD]
if {[$inner yMax] >= [$outer yMin]} {
  error "supply joins: the VSS ring is expected inside the VDD ring on the north edge"
}
set floor [expr {[$inner yMin] - $reach}]
set left [expr {max([$inner xMin], [$outer xMin])}]
set right [expr {min([$inner xMax], [$outer xMax])}]

# CANDIDATES
# Each is a net name, the line's x range and the y of its top end.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set top [[$inst getBBox] yMax]
  if {$top < $floor || $top > [$inner yMin]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    set seen {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $tm1} {
          continue
        }
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        set span [list [$rect xMin] [$rect xMax]]
        if {[$rect yMax] != $top || [$rect getDY] < [$rect getDX] || $span in $seen} {
          continue
        }
        lappend seen $span
        lappend candidates [list [$net getName] [$rect xMin] [$rect xMax] $top "pin of [$inst getName]" $inst]
      }
    }
  }
}
set pin_count [llength $candidates]
if {$pin_count == 0} {
  error "supply joins: no partition TopMetal1 supply pin ends below the north ring"
}

dict for {name net} $nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getWireShapeType] ne "STRIPE" ||
          [$box getDY] < [$box getDX]} {
        continue
      }
      if {[$box yMax] >= $floor && [$box yMax] < [$inner yMin]} {
        lappend candidates [list $name [$box xMin] [$box xMax] [$box yMax] "stripe" ""]
      }
    }
  }
}

# EXISTING SHAPES NEAR THE RING
# Every shape on TopMetal1, TopVia2 and TopMetal2 in the strip between the lowest candidate
# end and the outer ring, tagged with its net ("" for an instance obstruction).
set margin [expr {10 * $micron}]
set window [list [expr {$left - $margin}] [expr {$floor - $margin}] [expr {$right + $margin}] [expr {[$outer yMax] + $margin}]]
set checked [list $tm1 $tv2 $tm2]
set shapes [dict create]
foreach layer $checked {
  dict set shapes [$layer getName] {}
}

proc in_window {x1 y1 x2 y2} {
  lassign $::window a b c d
  return [expr {$x2 >= $a && $x1 <= $c && $y2 >= $b && $y1 <= $d}]
}

proc keep {layer net x1 y1 x2 y2 {owner ""}} {
  if {[lsearch -exact $::checked $layer] < 0 || ![in_window $x1 $y1 $x2 $y2]} {
    return
  }
  dict lappend ::shapes [$layer getName] [list $net $x1 $y1 $x2 $y2 $owner]
}

proc keep_via {via x y net} {
  foreach box [$via getBoxes] {
    keep [$box getTechLayer] $net [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        keep_via $via $x $y $name
      } else {
        keep [$shape getTechLayer] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          keep [$part getTechLayer] $name [$part xMin] [$part yMin] [$part xMax] [$part yMax]
        }
      } else {
        keep [$box getTechLayer] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {![in_window [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [[$inst getMaster] getObstructions] {
    set rect [$box getBox]
    $transform apply $rect
    keep [$box getTechLayer] "" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        # Pad fillers and corners carry the rails by abutment, with no net on their pins.
        if {$net eq "NULL" && [string toupper [[$iterm getMTerm] getName]] in {VDD VSS}} {
          set name [string toupper [[$iterm getMTerm] getName]]
        }
        keep [$box getTechLayer] $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep [$box getTechLayer] [expr {$net eq "NULL" ? [$bterm getName] : [$net getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# CLEARANCE
# A shape is clear when no shape of another net on its layer comes within the layer's spacing. A cut
# also keeps its spacing from every other cut, of its own net too. The partition's abstract blocks
# the whole of its TopMetal1, but its own TopMetal1 holds only its supply straps, so a jumper may
# abut the partition's top edge at its pin.
proc blockers {layer net x1 y1 x2 y2 {landing ""}} {
  set space [$layer getSpacing]
  if {$layer eq $::tm2 && min($x2 - $x1, $y2 - $y1) > $::wide_space} {
    set space $::wide_space
  }
  set cut [expr {[$layer getType] eq "CUT"}]
  set found {}
  foreach item [dict get $::shapes [$layer getName]] {
    lassign $item other a b c d owner
    if {$other eq $net && !$cut} {
      continue
    }
    if {$owner ne "" && $owner eq $landing && $y1 >= [[$owner getBBox] yMax]} {
      continue
    }
    set dx [expr {max($a - $x2, $x1 - $c, 0)}]
    set dy [expr {max($b - $y2, $y1 - $d, 0)}]
    if {hypot($dx, $dy) < $space} {
      lappend found [list $other $a $b $c $d]
    }
  }
  return $found
}

proc describe {items} {
  set words {}
  foreach item [lrange $items 0 1] {
    lassign $item net a b c d
    lappend words [format "%s at %.2f %.2f" [expr {$net eq "" ? "obstruction" : $net}] \
      [expr {$a / double($::micron)}] [expr {$b / double($::micron)}]]
  }
  return [join $words ", "]
}

# TOPVIA2 ARRAYS
# The grid's own arrays are found by their TopMetal1 and TopMetal2 footprint. An array of the size
# needed is made with the grid's cut pitch when the grid has none.
proc join_via {width height} {
  foreach via [$::block getVias] {
    set box [$via getBBox]
    if {[$via getBottomLayer] eq $::tm1 && [$via getTopLayer] eq $::tm2 &&
        [$box getDX] == $width && [$box getDY] == $height} {
      return $via
    }
  }
  set cut [expr {round(0.9 * $::micron)}]
  set space [expr {round(1.06 * $::micron)}]
  set enclosure [expr {round(0.5 * $::micron)}]
  set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    error "supply joins: no TopVia2 array fits [expr {$width / double($::micron)}] by [expr {$height / double($::micron)}] um"
  }
  set name north_join_via_${columns}x${rows}_${width}_${height}
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::new_dbViaParams]
  $params setBottomLayer $::tm1
  $params setCutLayer $::tv2
  $params setTopLayer $::tm2
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$::tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

proc via_parts {via x y} {
  set parts {}
  foreach box [$via getBoxes] {
    lappend parts [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $parts
}

# Whether a shape of the net covers the given box, and whether a TopMetal1 one crosses the ring edge
# within the given x range.
proc covered_on {layer net x1 y1 x2 y2} {
  foreach item [dict get $::shapes $layer] {
    lassign $item other a b c d
    if {$other eq $net && $a <= $x1 && $b <= $y1 && $c >= $x2 && $d >= $y2} {
      return 1
    }
  }
  return 0
}

proc strap_across {net x1 x2 ring} {
  foreach item [dict get $::shapes TopMetal1] {
    lassign $item other a b c d
    if {$other eq $net && $c > $x1 && $a < $x2 && $b <= [$ring yMin] && $d >= [$ring yMax]} {
      return 1
    }
  }
  return 0
}

# INNER RING WIDENING
# The strip between the inner ring and the top TopMetal2 stripe of the other net is free, so the
# ring is widened into it. The widening is a separate shape: the VSS jumpers tap it below the ring.
set wires [dict create]
proc wire_of {name} {
  if {![dict exists $::wires $name]} {
    dict set ::wires $name [odb::dbSWire_create [dict get $::nets $name] ROUTED]
  }
  return [dict get $::wires $name]
}

set inner_net VSS
set below $floor
foreach item [dict get $shapes TopMetal2] {
  lassign $item other a b c d
  if {$other ne $inner_net && $d <= [$inner yMin] && $c > [$inner xMin] && $a < [$inner xMax]} {
    set below [expr {max($below, $d)}]
  }
}
set widening [list [$inner xMin] [expr {$below + $wide_space}] [$inner xMax] [$inner yMin]]
set widening_height [expr {[lindex $widening 3] - [lindex $widening 1]}]
set widening_state added
if {[covered_on TopMetal2 $inner_net {*}$widening]} {
  set widening_state "already in place"
} elseif {$widening_height < 5 * $micron || $widening_height + [$inner getDY] > $widest} {
  set widening_state "skipped, [format %.2f [expr {$widening_height / double($micron)}]] um free"
  set widening ""
} elseif {[set blocking [blockers $tm2 $inner_net {*}$widening]] ne ""} {
  set widening_state "skipped, within spacing of [describe $blocking]"
  set widening ""
} else {
  odb::dbSBox_create [wire_of $inner_net] $tm2 {*}$widening STRIPE
  keep $tm2 $inner_net {*}$widening
}

# JUMPERS
# A jumper that runs into a strap of its own net on the ring lands on that strap's array, and takes
# no array of its own where it would crowd those cuts.
proc place_via {name x1 x2 band} {
  lassign $band bottom top
  # The grid's arrays are 10 um tall on the ring and 5 um on a stripe.
  set height [expr {$top - $bottom >= 10 * $::micron ? 10 * $::micron : 5 * $::micron}]
  set via [join_via [expr {$x2 - $x1}] $height]
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set parts [via_parts $via $x $y]
  set crowded {}
  set clash {}
  foreach part $parts {
    lassign $part layer a b c d
    foreach item [blockers $layer $name $a $b $c $d] {
      if {[$layer getType] eq "CUT" && [lindex $item 0] eq $name} {
        lappend crowded $item
      } else {
        lappend clash $item
      }
    }
  }
  return [list $via $x $y $parts $crowded $clash]
}

proc add_via {name placed} {
  lassign $placed via x y parts
  odb::dbSBox_create [wire_of $name] $via $x $y STRIPE
  foreach part $parts {
    keep {*}[linsert $part 1 $name]
  }
  return [llength [lsearch -all -index 0 $parts $::tv2]]
}

set added {}
set skipped {}
set notches {}
set jumpers {}
set present 0
# The neck is longer than the TopMetal1 spacing of 1.64 um.
set neck_length [expr {2 * $micron}]
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate name x1 x2 end label owner
  set ring [dict get $rings $name]
  set where [format "%s %s x %.2f-%.2f" $name $label [expr {$x1 / double($micron)}] [expr {$x2 / double($micron)}]]
  if {$x2 - $x1 > $widest} {
    lappend skipped "$where: wider than 30 um"
    continue
  }
  if {$x1 < [$ring xMin] || $x2 > [$ring xMax]} {
    lappend skipped "$where: off the ring"
    continue
  }
  if {[covered_on TopMetal1 $name $x1 $end $x2 [$ring yMax]]} {
    incr present
    continue
  }

  set middle [expr {($x1 + $x2) / 2}]
  set reasons {}
  set done 0
  set widths [list [expr {max($jumper_width, $x2 - $x1)}] [expr {max(10 * $micron, $x2 - $x1)}] [expr {$x2 - $x1}]]
  foreach width [lsort -integer -unique -decreasing $widths] {
    set left_edge [expr {$middle - $width / 2}]
    set right_edge [expr {$left_edge + $width}]
    set box [list $left_edge $end $right_edge [$ring yMax]]
    set blocking [blockers $tm1 $name {*}$box $owner]
    if {$blocking ne ""} {
      lappend reasons "[format %.0f [expr {$width / double($micron)}]] um TopMetal1 within spacing of [describe $blocking]"
      continue
    }
    set placed [place_via $name $left_edge $right_edge [list [$ring yMin] [$ring yMax]]]
    lassign $placed via x y parts crowded clash
    if {$clash ne ""} {
      lappend reasons "[format %.0f [expr {$width / double($micron)}]] um TopVia2 array within spacing of [describe $clash]"
      continue
    }
    if {$crowded ne "" && ![strap_across $name $left_edge $right_edge $ring]} {
      lappend reasons "[format %.0f [expr {$width / double($micron)}]] um TopVia2 array crowds the cuts at [describe $crowded]"
      continue
    }
    set done 1
    break
  }
  if {!$done} {
    lappend skipped "$where: [join $reasons {; }]"
    continue
  }

  # Only the pin's own width touches the partition's edge, whose abstract blocks the rest of its
  # TopMetal1: the jumper widens once it is a spacing clear of that edge.
  if {$owner ne ""} {
    set neck [expr {$end + $neck_length}]
    odb::dbSBox_create [wire_of $name] $tm1 $x1 $end $x2 $neck STRIPE
    keep $tm1 $name $x1 $end $x2 $neck
    lset box 1 $neck
  }
  odb::dbSBox_create [wire_of $name] $tm1 {*}$box STRIPE
  keep $tm1 $name {*}$box

  lappend jumpers [list $name $where $box]
  set arrays {}
  if {$crowded eq ""} {
    lappend arrays "[add_via $name $placed] cuts on the ring"
  } else {
    lappend arrays "on a strap's array"
  }
  if {$name eq $inner_net && $widening ne ""} {
    set tap [place_via $name $left_edge $right_edge [list [lindex $widening 1] [lindex $widening 3]]]
    if {[lindex $tap 4] eq "" && [lindex $tap 5] eq ""} {
      lappend arrays "[add_via $name $tap] on the widening"
    } else {
      lappend arrays "none on the widening"
    }
  }
  lappend added [list $name $label $left_edge $right_edge $end [$ring yMax] [join $arrays ", "]]
}

# STRAPS ON THE WIDENING
# Every TopMetal1 line of the inner net that crosses the inner ring (the pad straps, the ring legs) is
# carried down over the widening and tied to it with an array of its own.
set taps {}
if {$widening ne ""} {
  lassign $widening widening_left widening_bottom widening_right widening_top
  foreach item [dict get $shapes TopMetal1] {
    lassign $item other x1 y1 x2 y2
    if {$other ne $inner_net || $y1 > [$inner yMin] || $y2 < [$inner yMax] || $x1 < $widening_left ||
        $x2 > $widening_right || $x2 - $x1 < 5 * $micron} {
      continue
    }
    set box [list $x1 $widening_bottom $x2 $widening_top]
    if {![covered_on TopMetal1 $inner_net {*}$box] && [blockers $tm1 $inner_net {*}$box] ne ""} {
      continue
    }
    set width [expr {min($x2 - $x1, $jumper_width)}]
    set middle [expr {($x1 + $x2) / 2}]
    set tap [place_via $inner_net [expr {$middle - $width / 2}] [expr {$middle - $width / 2 + $width}] \
      [list $widening_bottom $widening_top]]
    if {[lindex $tap 4] ne "" || [lindex $tap 5] ne ""} {
      continue
    }
    if {![covered_on TopMetal1 $inner_net {*}$box]} {
      odb::dbSBox_create [wire_of $inner_net] $tm1 {*}$box STRIPE
      keep $tm1 $inner_net {*}$box
    }
    lappend taps [list $x1 $x2 [add_via $inner_net $tap]]
  }
}

# REPORT
foreach item $added {
  lassign $item name label x1 x2 y1 y2 arrays
  puts [format "supply join %-3s TopMetal1 x %8.2f-%8.2f y %8.2f-%8.2f %5.2f um, TopVia2 %s, %s" $name \
    [expr {$x1 / double($micron)}] [expr {$x2 / double($micron)}] [expr {$y1 / double($micron)}] \
    [expr {$y2 / double($micron)}] [expr {($x2 - $x1) / double($micron)}] $arrays $label]
}
foreach line $skipped {
  puts "supply join skipped: $line"
}
if {$widening ne ""} {
  lassign $widening x1 y1 x2 y2
  puts [format "supply join %s ring widening TopMetal2 x %.2f-%.2f y %.2f-%.2f: %s" $inner_net \
    [expr {$x1 / double($micron)}] [expr {$x2 / double($micron)}] [expr {$y1 / double($micron)}] \
    [expr {$y2 / double($micron)}] $widening_state]
} else {
  puts "supply join $inner_net ring widening: $widening_state"
}
foreach tap $taps {
  lassign $tap x1 x2 cuts
  puts [format "supply join %s strap x %.2f-%.2f tied to the widening, TopVia2 %d cuts" $inner_net \
    [expr {$x1 / double($micron)}] [expr {$x2 / double($micron)}] $cuts]
}
# NOTCHES
# A gap narrower than the spacing between a jumper and a shape of the same net is filled, since the
# rule holds between shapes of one net too.
foreach jumper $jumpers {
  lassign $jumper name where box
  lassign $box bx1 by1 bx2 by2
  foreach item [dict get $shapes TopMetal1] {
    lassign $item other a b c d
    if {$other ne $name || $d <= $by1 || $b >= $by2} {
      continue
    }
    if {$a > $bx2 && $a - $bx2 < [$tm1 getSpacing]} {
      set notch [list $bx2 [expr {max($b, $by1)}] $a [expr {min($d, $by2)}]]
    } elseif {$bx1 > $c && $bx1 - $c < [$tm1 getSpacing]} {
      set notch [list $c [expr {max($b, $by1)}] $bx1 [expr {min($d, $by2)}]]
    } else {
      continue
    }
    if {[blockers $tm1 $name {*}$notch] ne ""} {
      error "supply joins: the notch at $where cannot be filled"
    }
    odb::dbSBox_create [wire_of $name] $tm1 {*}$notch STRIPE
    keep $tm1 $name {*}$notch
    lappend notches $where
  }
}

set counts {}
foreach name {VDD VSS} {
  lappend counts "[llength [lsearch -all -index 0 $added $name]] $name"
}
puts "supply joins: [join $counts {, }] jumpers added, [llength $skipped] skipped, $present already in place,\
  from $pin_count pin ends and [expr {[llength $candidates] - $pin_count}] stripe ends"
foreach where $notches {
  puts "supply join $where: notch to a shape of its own net filled"
}
if {[llength $added] == 0 && $present == 0} {
  error "supply joins: no jumper could be placed"
}

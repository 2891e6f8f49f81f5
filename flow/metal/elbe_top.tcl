source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set shift [expr {round($::env(METAL_PAD_SHIFT) * $micron)}]

# The bond pad's joins reach this far over it, and over the full depth of the I/O cell's pad pin.
set pad_overlap [expr {2 * $micron}]
set pin_depth [expr {3 * $micron}]

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The I/O cell that the bond pad abuts.
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells $inst
  }
}

proc pad_cell {bond} {
  lassign [box_of $bond] bx0 by0 bx1 by1
  foreach inst $::pad_cells {
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    if {$bx0 <= $cx1 && $cx0 <= $bx1 && $by0 <= $cy1 && $cy0 <= $by1} {
      return $inst
    }
  }
  error "metal stage: bond pad [$bond getName] abuts no I/O cell"
}

# BOND PADS
# Every bond pad abuts its I/O cell, whose Activ comes within 8.14 um of the pad opening. Each pad
# moves straight out towards the seal ring, and the gap it leaves is bridged in TopMetal1, where the
# top's signals end, and for supply pads in TopMetal2 as well. A signal pad's TopMetal2 then faces
# the cell's TopMetal2 pin strip across the gap, which must keep the wide-line space.
set record [open $::env(METAL_RECORD) w]
set moved 0
set joins {TopMetal1 0 TopMetal2 0}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $::env(IO_BONDPAD_NAME)} {
    continue
  }
  set cell [pad_cell $bond]
  lassign [box_of $bond] bx0 by0 bx1 by1
  lassign [box_of $cell] cx0 cy0 cx1 cy1
  if {$by1 <= $cy0} {
    set edge south; set dx 0; set dy [expr {-$shift}]
  } elseif {$by0 >= $cy1} {
    set edge north; set dx 0; set dy $shift
  } elseif {$bx1 <= $cx0} {
    set edge west; set dx [expr {-$shift}]; set dy 0
  } elseif {$bx0 >= $cx1} {
    set edge east; set dx $shift; set dy 0
  } else {
    error "metal stage: bond pad [$bond getName] does not lie outside its I/O cell"
  }

  set net [[$bond findITerm pad] getNet]
  lassign [$bond getLocation] x y
  set status [$bond getPlacementStatus]
  $bond setPlacementStatus PLACED
  $bond setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $bond setPlacementStatus $status
  incr moved
  puts $record "moved [$bond getName] $edge [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]"

  # Port pins stand on the bond pads in TopMetal2 and move with them.
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] ne [list $bx0 $by0 $bx1 $by1]} {
          continue
        }
        set layer [$pin_box getTechLayer]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $new_pin $layer [expr {$bx0 + $dx}] [expr {$by0 + $dy}] [expr {$bx1 + $dx}] [expr {$by1 + $dy}]
        $new_pin setPlacementStatus $status
        puts $record "pin [$bterm getName] [$bond getName] [$net getSigType]"
        break
      }
    }
  }

  # The join spans the bond pad's width and the new gap, from inside the pad to the pin's far side.
  switch $edge {
    south { set join [list $bx0 [expr {$by1 + $dy - $pad_overlap}] $bx1 [expr {$cy0 + $pin_depth}]] }
    north { set join [list $bx0 [expr {$cy1 - $pin_depth}] $bx1 [expr {$by0 + $dy + $pad_overlap}]] }
    west { set join [list [expr {$bx1 + $dx - $pad_overlap}] $by0 [expr {$cx0 + $pin_depth}] $by1] }
    east { set join [list [expr {$cx1 - $pin_depth}] $by0 [expr {$bx0 + $dx + $pad_overlap}] $by1] }
  }
  set layers [list $tm1]
  if {[$net getSigType] in {POWER GROUND}} {
    lappend layers $tm2
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach layer $layers {
    odb::dbSBox_create $wire $layer {*}$join STRIPE
    dict incr joins [$layer getName]
    puts $record "join [$net getName] [$layer getName] [lmap value $join { ord::dbu_to_microns $value }]"
  }
}
close $record

puts "metal stage: $moved bond pads moved by $::env(METAL_PAD_SHIFT) um, joins [dict get $joins TopMetal1] in TopMetal1 and [dict get $joins TopMetal2] in TopMetal2"
if {$moved == 0} {
  error "metal stage: no bond pad found"
}

# NORTH SUPPLY JOINS
source $::env(METAL_SUPPLY_JOINS)

# CHECKS
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS_DIR)/6_1_metal_drc.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb

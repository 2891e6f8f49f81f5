# PAD JOIN CHECK
# Each bond pad must be joined to the I/O cell it faces: a TopMetal1 shape of its net, and for a
# supply pad a TopMetal2 shape too, overlapping both the bond pad and the I/O cell's first 3 um at
# its bond edge, where the cell's pad pin lies. Returns the number of bond pads that fail.
proc check_pad_joins {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  set pin_depth [expr {3 * [$block getDbUnitsPerMicron]}]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set checked 0
  set failed 0
  foreach bond [$block getInsts] {
    if {[[$bond getMaster] getName] ne $::env(IO_BONDPAD_NAME)} {
      continue
    }
    incr checked
    set net [[$bond findITerm pad] getNet]
    set pad [$bond getBBox]
    set strip ""
    foreach cell $cells {
      set box [$cell getBBox]
      set across_x [expr {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin]}]
      set across_y [expr {[$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]}]
      if {$across_x && [$box yMin] >= [$pad yMax] && [$box yMin] - [$pad yMax] <= $reach} {
        set strip [list [$pad xMin] [$box yMin] [$pad xMax] [expr {[$box yMin] + $pin_depth}]]
      } elseif {$across_x && [$box yMax] <= [$pad yMin] && [$pad yMin] - [$box yMax] <= $reach} {
        set strip [list [$pad xMin] [expr {[$box yMax] - $pin_depth}] [$pad xMax] [$box yMax]]
      } elseif {$across_y && [$box xMin] >= [$pad xMax] && [$box xMin] - [$pad xMax] <= $reach} {
        set strip [list [$box xMin] [$pad yMin] [expr {[$box xMin] + $pin_depth}] [$pad yMax]]
      } elseif {$across_y && [$box xMax] <= [$pad xMin] && [$pad xMin] - [$box xMax] <= $reach} {
        set strip [list [expr {[$box xMax] - $pin_depth}] [$pad yMin] [$box xMax] [$pad yMax]]
      }
    }
    set layers {TopMetal1}
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      lappend layers TopMetal2
    }
    set missing {}
    foreach layer $layers {
      set joined 0
      if {$net ne "NULL" && $strip ne ""} {
        lassign $strip sx0 sy0 sx1 sy1
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
              continue
            }
            set on_pad [expr {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]}]
            set on_pin [expr {[$box xMin] <= $sx0 && [$box xMax] >= $sx1 && [$box yMin] <= $sy0 && [$box yMax] >= $sy1}]
            if {$on_pad && $on_pin} {
              set joined 1
            }
          }
        }
      }
      if {!$joined} {
        lappend missing $layer
      }
    }
    if {[llength $missing] > 0} {
      incr failed
      puts "pad join: [$bond getName] not joined to its I/O cell in [join $missing {, }]"
    }
  }
  puts "pad joins: $checked bond pads, $failed not joined"
  if {$checked == 0} {
    return 1
  }
  return $failed
}

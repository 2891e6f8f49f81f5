# BOUNDARY ANTENNA DIODES
# A partition's abstract has no antenna areas, so the router sees neither the gates behind its
# inputs nor the drivers behind its outputs. Each partition input and each top gate that a
# partition output drives gets a diode beside it. A diode that legalization moves more than
# 50 um away, where no row lies near the pin, is taken out again.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set targets {}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "channel_pair"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [lrange [$iterm getAvgXY] 1 2]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink getInst] ne $partition && [$sink isInputSignal]} {
          lappend places [[$sink getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode "boundary_antenna_[llength $targets]"]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      lappend targets [list $inst {*}$place]
    }
  }
}

global_connect
detailed_placement

set limit [expr {50 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach target $targets {
  lassign $target inst x y
  lassign [$inst getLocation] placed_x placed_y
  if {abs($placed_x - $x) + abs($placed_y - $y) > $limit} {
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "boundary antenna diodes: [expr {[llength $targets] - $removed}] placed, $removed too far from a row"
check_placement -verbose

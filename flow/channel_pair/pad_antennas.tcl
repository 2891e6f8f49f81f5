# PAD-SIDE ANTENNA DIODES
# The top has no rows between the pad ring and a partition's pad edge, so it cannot protect the
# partition's pad-side inputs, and its wire from the pad adds to whatever the partition's own wire
# gathers behind the pin. Each pad-side input therefore gets a diode inside the partition, beside
# its pin, before global routing; the abstract then states it as the pin's diffusion area.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set limit [expr {30 * [$block getDbUnitsPerMicron]}]
set targets {}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {pad_in\[*\]} $name] && ![string match {scan_in\[*\]} $name]} {
    continue
  }
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [$core xMin]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inst [odb::dbInst_create $block $diode "pad_antenna_[llength $targets]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend targets [list $inst $name $x $y]
}

global_connect
detailed_placement

# A diode that legalization took more than 30 um from its pin protects nothing there: stop.
set far {}
foreach target $targets {
  lassign $target inst name x y
  lassign [$inst getLocation] placed_x placed_y
  if {abs($placed_x - $x) + abs($placed_y - $y) > $limit} {
    lappend far $name
  }
}
puts "pad-side antenna diodes: [llength $targets] placed, [llength $far] more than 30 um from their pins"
if {[llength $targets] != 10} {
  error "pad-side antenna diodes: expected 10 pad-side inputs (8 pad_in, 2 scan_in), found [llength $targets]"
}
if {[llength $far]} {
  error "pad-side antenna diodes too far from their pins: $far"
}
check_placement -verbose

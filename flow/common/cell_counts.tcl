set netlist [open [lindex $argv 0]]
set counts [dict create]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+((sg13g2|RM_IHPSG13)\w*)\s+\\?(\S+)\s+\(} $line -> cell kit name]} {
    continue
  }
  set path [lrange [split $name .] 0 end-1]
  dict incr counts [expr {[llength $path] ? [join [lrange $path 0 2] .] : "(top)"}]
  dict incr counts total
}
close $netlist
foreach unit [lsort [dict keys $counts]] {
  puts [format "%-40s %8d" $unit [dict get $counts $unit]]
}

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# edge of a pin, from the side of the die that its box touches
proc pin_edge {box} {
  global die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  return $edge
}

# an enqueue or intake port is one bus, every other bus goes by its name without the bit
proc pin_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  if {[regexp {^((intake|enq)[0-9]+)_} $base -> port]} {
    return "${port}_*"
  }
  return $base
}

# pins by group
set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [format "%s %s, %d pin shapes" $name [$bterm getSigType] [llength [$bterm getBPins]]]
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "port $name has no pin"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [pin_edge $box]
  set layer [[$box getTechLayer] getName]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  dict lappend groups [list [pin_group $name] $edge $layer] $position
}

set report [expr {[info exists ::env(PIN_REPORT)] ? $::env(PIN_REPORT) : "/dev/stdout"}]
set stream [open $report w]
puts $stream [format "die %.3f x %.3f um, %d ports" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [llength [$block getBTerms]]]
puts $stream ""
puts $stream [format "%-14s %-6s %-5s %5s %10s %10s %9s" group edge layer pins from_um to_um pitch_um]
set totals {}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key group edge layer
  set positions [lsort -real [dict get $groups $key]]
  set pitch ""
  for {set i 1} {$i < [llength $positions]} {incr i} {
    set step [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    if {$pitch eq "" || $step < $pitch} {
      set pitch $step
    }
  }
  puts $stream [format "%-14s %-6s %-5s %5d %10.3f %10.3f %9s" $group $edge $layer [llength $positions] \
    [lindex $positions 0] [lindex $positions end] [expr {$pitch eq "" ? "-" : [format %.3f $pitch]}]]
  dict incr totals "$edge $layer" [llength $positions]
}

puts $stream ""
puts $stream [format "%-6s %-5s %5s" edge layer pins]
foreach key [lsort [dict keys $totals]] {
  puts $stream [format "%-6s %-5s %5d" {*}$key [dict get $totals $key]]
}

puts $stream ""
if {[llength $supplies] == 0} {
  puts $stream "supplies: no supply port"
}
foreach line $supplies {
  puts $stream "supplies: $line"
}
close $stream

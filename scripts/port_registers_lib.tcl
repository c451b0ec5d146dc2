# Registers on port paths and their clock arrival against the mean of the level's registers,
# in a session with the design, one corner and its parasitics loaded (scripts/port_registers.tcl)

# a clock pin's arrival, midway between its early and late rise
proc port_registers_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# the masters of the hardened blocks and memories
proc port_registers_blocks {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# clock pins of a clock's registers outside the hardened blocks, clock gates aside
proc port_registers_all {clock} {
  set blocks [port_registers_blocks]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell in $blocks || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

# clock pins of the registers that a path from an input port ends at or a path to an output
# port starts from, clock ports aside
proc port_registers_on_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set blocks [port_registers_blocks]
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue

    # supply ports (VDD, VSS) are left out by their direction: they have no timing vertex, and
    # the fan-in search dereferences the missing vertex and crashes rather than failing
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    if {![llength [[[sta::top_instance] find_pin $name] vertices]]} {
      error "port $name has no timing vertex to trace"
    }
    switch $direction {
      input { set ends [get_fanout -from $port -endpoints_only -flat] }
      output { set ends [get_fanin -to $port -startpoints_only -flat] }
      default { error "port $name is $direction, which is not traced" }
    }
    foreach pin $ends {
      set inst [$pin instance]
      if {$inst eq "NULL" || [$pin is_top_level_port]} continue
      if {[[$inst cell] name] in $blocks} continue
      dict set found [get_full_name $inst] 1
    }
  }
  set pins {}
  foreach inst [dict keys $found] {
    set clock [get_pins -quiet $inst/CLK]
    if {![llength $clock]} {
      error "$inst ends a port path but has no clock pin"
    }
    lappend pins $clock
  }
  return $pins
}

# {means {{pin offset leaf clock} ...}}: the mean arrival of each clock's registers, and each
# port register's offset from its clock's mean, with the cell that drives its clock pin
proc port_register_offsets {} {
  set means {}
  set clock_of {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set sum 0.0
    set all [port_registers_all $clock]
    foreach pin $all {
      set sum [expr {$sum + [port_registers_arrival $pin]}]
      dict set clock_of [get_full_name $pin] $name
    }
    if {![llength $all]} {
      error "clock $name has no registers to average"
    }
    dict set means $name [expr {$sum / [llength $all]}]
  }
  set offsets {}
  foreach pin [port_registers_on_ports] {
    set name [get_full_name $pin]
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    if {![dict exists $clock_of $name]} {
      error "port register $name is clocked by none of the clocks"
    }
    set clock [dict get $clock_of $name]
    set leaf [get_full_name [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]
    lappend offsets [list $name [expr {[port_registers_arrival $pin] - [dict get $means $clock]}] $leaf $clock]
  }
  list $means $offsets
}

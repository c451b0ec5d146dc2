# ports reached through two buffers in series
# buffer_ports buffers every port again, including those that placement buffered, so a port
# can end up with a pair. Of an output pair the inner buffer is named, of an input pair the
# weaker one.
proc port_buffer_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [port_buffer_loads $net]
      if {[llength $loads] != 1 || ![port_buffer_is_buffer [lindex $loads 0]]} continue
      set outer [lindex $loads 0]
      set inner_loads [port_buffer_loads [[$outer findITerm Y] getNet]]
      if {[llength $inner_loads] != 1 || ![port_buffer_is_buffer [lindex $inner_loads 0]]} continue
      set inner [lindex $inner_loads 0]
      set weaker [expr {[[$outer getMaster] getWidth] < [[$inner getMaster] getWidth] ? $outer : $inner}]
      lappend pairs [$weaker getName]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![port_buffer_is_buffer [$driver getInst]]} continue
      set inner_net [[[$driver getInst] findITerm A] getNet]
      set source [$inner_net getFirstOutput]
      if {$source eq "NULL" || ![port_buffer_is_buffer [$source getInst]]} continue
      if {[llength [port_buffer_loads $inner_net]] != 1 || [llength [$inner_net getBTerms]] != 0} continue
      lappend pairs [[$source getInst] getName]
    }
  }
  return $pairs
}

proc port_buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc port_buffer_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

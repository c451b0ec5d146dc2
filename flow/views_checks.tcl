# the view's setup and hold values replaced by the derated ones in margins
set stream [open $::env(VIEWS_OUT) r]
set lines [split [read $stream] "\n"]
close $stream
set replaced 0
set pin ""
set check ""
set edge ""
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(\s*)values\("[^"]*"\)} $line -> indent]} {
    if {![dict exists $margins $pin $check $edge]} {
      error "no derated $check at $pin ($edge)"
    }
    set line "${indent}values(\"[dict get $margins $pin $check $edge]\");"
    incr replaced
  }
  lappend result $line
}
set stream [open $::env(VIEWS_OUT) w]
puts -nonewline $stream [join $result "\n"]
close $stream
puts "views: $replaced setup and hold values of [dict size $margins] inputs derated"

# wire parasitics estimated for the top, calibrated on the extraction of the routed top
# The platform's values and the M5 clock setting put the H-tree's taps at 341 ps at the
# clock-tree stage and 279 ps at global route, against 302.6 ps extracted, and the placement
# estimate gave long signal nets about half the delay that extraction found, so that repair
# left BUFx2 drivers on 30 to 50 fF of wire (runs/top-closure.rst). The extraction's resistance
# per layer is the rules' table (times 1.11 for the detailed route's detours over its guides),
# its capacitance counts the coupling, 63% of it on signal nets, and the wide clock rule lowers
# only the capacitance. The clock value puts the estimated taps on the extracted ones.
# The kit's commands are wrapped rather than called again, since the shared scripts source
# flow/common.tcl, and with it the platform's values, after this file.
set top_layer_rc {
  M2 {3.30E-02 1.86E-01}
  M3 {3.47E-02 1.80E-01}
  M4 {2.00E-02 2.12E-01}
  M5 {2.11E-02 2.12E-01}
  M6 {1.32E-02 2.26E-01}
  M7 {1.39E-02 1.65E-01}
}
set top_signal_rc {3.17E-02 2.17E-01}
set top_clock_rc {1.50E-02 1.50E-01}

if {[info commands set_layer_rc_of_the_kit] eq ""} {
  rename set_layer_rc set_layer_rc_of_the_kit
  rename set_wire_rc set_wire_rc_of_the_kit
}

proc set_layer_rc {args} {
  set index [lsearch -exact $args -layer]
  if {$index >= 0 && [dict exists $::top_layer_rc [lindex $args $index+1]]} {
    lassign [dict get $::top_layer_rc [lindex $args $index+1]] resistance capacitance
    set args [list -layer [lindex $args $index+1] -resistance $resistance -capacitance $capacitance]
  }
  set_layer_rc_of_the_kit {*}$args
}

proc set_wire_rc {args} {
  set kind [lsearch -inline -regexp $args {^-(signal|clock)$}]
  set index [lsearch -exact $args -layer]
  if {$kind eq ""} {
    error "set_wire_rc without -signal or -clock: $args"
  }
  if {$kind eq "-signal" && $index >= 0} {
    lassign [dict get $::top_layer_rc [lindex $args $index+1]] resistance capacitance
  } elseif {$kind eq "-signal"} {
    lassign $::top_signal_rc resistance capacitance
  } else {
    lassign $::top_clock_rc resistance capacitance
  }
  set_wire_rc_of_the_kit $kind -resistance $resistance -capacitance $capacitance
}

source flow/common.tcl
if {$::env(LEVEL) eq "mre_top"} {
  source flow/mre_top/wire_rc.tcl
}

read_db $::env(ENQ_DB)
read_kit_libs $::env(CORNER)
setup_kit
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
switch $::env(ENQ_PARASITICS) {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  default { read_spef $::env(ENQ_PARASITICS) }
}

# worst ready and copy path of each port, read from the end-point summary
proc worst_slack {args} {
  sta::redirect_string_begin
  report_checks -path_delay max {*}$args -format end
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no constrained path: $args"
  }
  return $slack
}

set report $::env(ENQ_REPORT)
set stream [open $report w]
puts $stream [format "%-5s %12s %12s" port "ready (ps)" "copy (ps)"]
set worst_ready {}
set worst_copy {}
for {set port 0} {$port < 8} {incr port} {
  set ready_slack [worst_slack -from [get_ports enq${port}_ready]]
  set copy_slack [worst_slack -to [get_ports "enq${port}_valid enq${port}_data*"]]
  puts $stream [format "%-5d %12.1f %12.1f" $port $ready_slack $copy_slack]
  if {$worst_ready eq "" || $ready_slack < [lindex $worst_ready 1]} {
    set worst_ready [list $port $ready_slack]
  }
  if {$worst_copy eq "" || $copy_slack < [lindex $worst_copy 1]} {
    set worst_copy [list $port $copy_slack]
  }
}
close $stream

lassign $worst_ready ready_port ready_slack
lassign $worst_copy copy_port copy_slack
report_checks -path_delay max -from [get_ports enq${ready_port}_ready] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -to [get_ports "enq${copy_port}_valid enq${copy_port}_data*"] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
puts [format "enqueue %s: worst ready path %.1f ps (port %d), worst copy path %.1f ps (port %d)" \
  $::env(CORNER) $ready_slack $ready_port $copy_slack $copy_port]

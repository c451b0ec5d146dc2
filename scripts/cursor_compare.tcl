source flow/common.tcl

read_db $::env(OUT)/final.odb
read_kit_libs SS
setup_kit
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef $::env(OUT)/final.spef

# objects by name; a pattern that finds nothing stops the script
proc find {command patterns} {
  set found [$command -quiet $patterns]
  if {[llength $found] == 0} {
    error "$command finds nothing for $patterns"
  }
  return $found
}

set banks [find get_cells u_walker.g_bank*.u_bank.u_ram]
set node_register [find get_cells {u_walker.n_node* u_walker.n_parity_ok*}]

# the write's node and the queue entries' cursors, the compare's registered operands
set operands [find get_cells {u_hazard.pending_node* u_queue.g_entry*.cursor* u_queue.g_entry*.valid*}]

# A match cancels the write in its own cycle, so the compare ends at the banks' write
# enables, at the enables of the last flags' clock gates and at the pending write's state.
set bank_enables [find get_pins u_walker.g_bank*.u_bank.u_ram/we_in]
set flag_gates [find get_pins u_admission.g_flag_word*.u_flag_gate.u_icg*/ENA]
set write_state [find get_pins {u_hazard.pending$*/D u_hazard.clear$*/D u_hazard.wait_count*/D}]
set write_enables [concat $bank_enables $flag_gates $write_state]

# worst setup path of a class, with its start, end, slack and full report
proc worst_path {name args} {
  sta::redirect_string_begin
  report_checks -path_delay max {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)} $text -> start]
      || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no constrained path for $name"
  }
  return [list $name $slack $start $end $text]
}

set registered [worst_path "hazard compare, registered cursors" -from $operands -to $write_enables]
set next_node [worst_path "hazard compare, bank next-node" -from $banks -to $write_enables]
set bank_read [worst_path "list bank read into stage N" -from $banks -to $node_register]
set summary [list $registered $next_node \
  [worst_path "  into the last flags' clock gates" -from [concat $operands $banks] -to $flag_gates] \
  [worst_path "  into the banks' write enables" -from [concat $operands $banks] -to $bank_enables] \
  [worst_path "  into the pending write's state" -from [concat $operands $banks] -to $write_state] \
  $bank_read]

set report $::env(CURSOR_REPORT)
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "setup at SS in func, [file tail $::env(OUT)]/final.odb with final.spef\n"
puts $stream [format "%-36s %10s  %s" class "slack (ps)" "start, end"]
foreach class $summary {
  lassign $class name slack start end
  puts $stream [format "%-36s %10.1f  %s" $name $slack $start]
  puts $stream [format "%-36s %10s  %s" "" "" $end]
}
foreach class [list $registered $next_node $bank_read] {
  lassign $class name slack start end text
  puts $stream "\n$name\n"
  puts -nonewline $stream $text
}
close $stream

foreach class [list $registered $next_node $bank_read] {
  lassign $class name slack
  puts [format "cursor compare SS: %s %.1f ps" $name $slack]
}

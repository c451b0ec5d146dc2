# Clock arrival of the registers on port paths against the mean arrival of all the level's
# registers, at one corner: the quantity that the sign-off's clocks check bounds (5% of the
# period at ASAP7). Each register's arrival is midway between its early and late rise, and
# the mean is over every register clock pin outside the hardened blocks, as the budgets of
# the SDC count it.
#   PORTREG_DB=odb CORNER=SS|FF PORTREG_PARASITICS=placement|global|SPEF PORTREG_REPORT=file
source flow/common.tcl

read_db $::env(PORTREG_DB)
read_kit_libs $::env(CORNER)
setup_kit
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
switch $::env(PORTREG_PARASITICS) {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  default { read_spef $::env(PORTREG_PARASITICS) }
}
source scripts/port_registers_lib.tcl

set limit [expr {0.05 * 889.0}]
lassign [port_register_offsets] means offsets
if {![llength $offsets]} {
  error "no registers found on port paths"
}

set report [open $::env(PORTREG_REPORT) w]
dict for {clock mean} $means {
  puts $report [format "# corner %s, clock %s: mean arrival %.1f ps over its registers" $::env(CORNER) $clock $mean]
}
puts $report [format "# limit +/- %.1f ps" $limit]
puts $report [format "%-60s %10s %-40s %s" "register clock pin" "offset" "clock driver" "clock"]
set worst_early 0.0
set worst_late 0.0
set outside 0
foreach entry [lsort -real -index 1 $offsets] {
  lassign $entry name offset leaf clock
  puts $report [format "%-60s %10.1f %-40s %s" $name $offset $leaf $clock]
  set worst_early [expr {min($worst_early, $offset)}]
  set worst_late [expr {max($worst_late, $offset)}]
  if {abs($offset) > $limit} {
    incr outside
  }
}
close $report
puts [format "port registers %s: %d registers, clk mean %.1f ps, offsets %.1f to %.1f ps, %d outside +/- %.1f ps" \
  $::env(CORNER) [llength $offsets] [dict get $means clk] $worst_early $worst_late $outside $limit]

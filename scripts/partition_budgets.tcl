source flow/common.tcl

proc read_parasitics {parasitics} {
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    default { read_spef $parasitics }
  }
}

set corner $::env(CORNER)
set mode $::env(PB_MODE)
set slice_sdc constraints/mre_slice_$mode.sdc

# The slice's budgets count from the register nearest its mean clock arrival, which its
# sign-off takes late for max delays and early for min delays. The slice's own session
# measures that register behind the slice's clock pin, less the driving cell that its
# constraints put on clk, and leaves the figures for the top's session.
if {$::env(PB_STEP) eq "slice"} {
  read_db $::env(PB_SLICE_DB)
  set extra_libs {}
  read_kit_libs $corner
  setup_kit
  set ::clock_tree_built 1
  read_constraints $slice_sdc
  read_parasitics $::env(PB_SLICE_PARASITICS)
  set reference [lindex [at_mean_arrival clk] end]
  set root [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
  set late [expr {[get_property $reference arrival_max_rise] - [get_property $root arrival_max_rise]}]
  set early [expr {[get_property $reference arrival_min_rise] - [get_property $root arrival_min_rise]}]
  set stream [open $::env(PB_SLICE_REFERENCE) w]
  puts $stream [list set slice_reference [list register [get_full_name $reference] late $late early $early \
    database [file tail $::env(PB_SLICE_DB)]]]
  close $stream
  puts [format "partition_budgets_%s slice: reference register %s, %.1f ps late, %.1f ps early behind clk" \
    $corner [get_full_name $reference] $late $early]
  exit
}

read_db $::env(PB_DB)
read_kit_libs $corner
setup_kit
set ::clock_tree_built 1
read_constraints $::env(SDC_[string toupper $mode])
read_parasitics $::env(PB_PARASITICS)
source $::env(PB_SLICE_REFERENCE)

# the slice's budgets, one row for each of its port delay lines
set stream [open $slice_sdc]
set text [read $stream]
close $stream
regexp {create_clock .*-period (\S+)} $text -> period
regexp {set_clock_uncertainty -setup (\S+)} $text -> setup_uncertainty
regexp {set_clock_uncertainty -hold (\S+)} $text -> hold_uncertainty
set budgets {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]} \
      $line -> direction side delay ports]} {
    dict set budgets [list $direction [string trim $ports "{}"]] $side $delay
  }
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# bits of a slice whose port names match the SDC's patterns
proc budget_pins {slice ports} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_property $pin name]
    foreach pattern $ports {
      if {[string match [string map {{[*]} {\[*\]}} $pattern] $name]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# The delay outside the slice that the top gives one bit, in the SDC's sense, and the
# top's own slack there (through the slice's Liberty); "" where the bit is not timed.
proc seen_delay {pin direction side reference_late reference_early} {
  global period setup_uncertainty hold_uncertainty
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {![finite $arrival]} continue
    if {$direction eq "input"} {
      set seen [expr {$side eq "max" ? $arrival - $reference_late : $arrival - $reference_early}]
    } else {
      if {![finite $slack]} continue
      if {$side eq "max"} {
        set seen [expr {$period - $setup_uncertainty + $reference_early - ($arrival + $slack)}]
      } else {
        set seen [expr {$reference_late + $hold_uncertainty - ($arrival - $slack)}]
      }
    }
    if {![finite $slack]} {
      set slack ""
    }
    set tighter [expr {$side eq "max" ? $worst eq "" || $seen > [lindex $worst 0] : $worst eq "" || $seen < [lindex $worst 0]}]
    if {$tighter} {
      set worst [list $seen $slack]
    }
  }
  return $worst
}

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]

set report $::env(PB_REPORT)
set stream [open $report w]
puts $stream "Partition budgets of mre_slice, $mode mode at $corner: [file tail $::env(PB_DB)], parasitics $::env(PB_PARASITICS)"
puts $stream ""
puts $stream [format "slice reference register %s (%s): %.1f ps late, %.1f ps early behind the slice's clk pin" \
  [dict get $slice_reference register] [dict get $slice_reference database] [dict get $slice_reference late] \
  [dict get $slice_reference early]]
puts $stream [format "top reference (mean clock arrival of the top's registers) %.1f ps" [mean_clock_arrival clk]]
puts $stream ""
puts $stream [format "%-9s %13s %13s %15s %15s" slice clk_early_ps clk_late_ps reference_early reference_late]
set references {}
foreach slice $slices {
  set clock_pin [get_pins $slice/clk]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set reference_late [expr {$clock_late + [dict get $slice_reference late]}]
  set reference_early [expr {$clock_early + [dict get $slice_reference early]}]
  dict set references $slice [list $reference_late $reference_early]
  puts $stream [format "%-9s %13.1f %13.1f %15.1f %15.1f" $slice $clock_early $clock_late $reference_early $reference_late]
}

# per slice and row: the worst bit against its budget
foreach side {max min} {
  set title [expr {$side eq "max" ? "setup (max delays)" : "hold (min delays)"}]
  puts $stream ""
  puts $stream "Budgets for $title at $corner, ps; margin = budget left, negative where the top takes more than the slice allows"
  puts $stream ""
  puts $stream [format "%-9s %-42s %-3s %7s %7s %8s %10s  %s" slice ports dir budget seen margin top_slack worst_bit]
  set summary {}
  foreach slice $slices {
    lassign [dict get $references $slice] reference_late reference_early
    dict for {key sides} $budgets {
      lassign $key direction ports
      if {![dict exists $sides $side]} continue
      set budget [dict get $sides $side]
      set label [string map {{[*]} {}} [join $ports " "]]
      set worst ""
      set top_slack ""
      foreach pin [budget_pins $slice $ports] {
        set measured [seen_delay $pin $direction $side $reference_late $reference_early]
        if {$measured eq ""} continue
        lassign $measured seen slack
        set margin [expr {$side eq "max" ? $budget - $seen : $seen - $budget}]
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin $seen [get_property $pin name]]
        }
        if {$slack ne "" && ($top_slack eq "" || $slack < $top_slack)} {
          set top_slack $slack
        }
      }
      set dir [expr {$direction eq "input" ? "in" : "out"}]
      if {$worst eq ""} {
        puts $stream [format "%-9s %-42s %-3s %7.0f %7s %8s %10s  %s" $slice $label $dir $budget - - - "not timed"]
        continue
      }
      lassign $worst margin seen bit
      puts $stream [format "%-9s %-42s %-3s %7.0f %7.1f %8.1f %10s  %s%s" $slice $label $dir $budget $seen $margin \
        [expr {$top_slack eq "" ? "-" : [format %.1f $top_slack]}] $bit [expr {$margin < 0 ? "  OVER" : ""}]]
      set row "$dir $label"
      if {![dict exists $summary $row] || $margin < [lindex [dict get $summary $row] 0]} {
        dict set summary $row [list $margin $slice $bit $budget $seen]
      }
    }
  }
  puts $stream ""
  puts $stream "Worst slice of each row, $title at $corner"
  puts $stream ""
  puts $stream [format "%-46s %7s %7s %8s  %s" ports budget seen margin worst]
  dict for {row worst} $summary {
    lassign $worst margin slice bit budget seen
    puts $stream [format "%-46s %7.0f %7.1f %8.1f  %s/%s" $row $budget $seen $margin $slice $bit]
    puts [format "partition_budgets_%s_%s %s: %-44s margin %7.1f ps (%s/%s)" $mode $corner $side $row $margin $slice $bit]
  }
}
close $stream

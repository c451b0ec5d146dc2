# the top's routing stages: the shared ones, with the slices routable over on M7 and a
# shorter first global route (flow/mre_top/routable_blocks.tcl), and the long nets buffered
# before the first global route
source flow/common.tcl
source flow/mre_top/wire_rc.tcl
source flow/mre_top/routable_blocks.tcl

# long nets
# The slices' Liberty views give their pins no slew limit, so the nets into them reached the
# ECO unrepaired, and its slew repair left a BUFx2 driving 160 um, mostly on M2, at 605 ps
# (runs/top-full-pass.rst). Before the first global route every pin is held to the kit's
# 320 ps for the rest of this session (the sign-off SDC is unchanged), and long nets are
# buffered at most 150 um apart on M4's estimate. A spacing of 60 um put in about seven times
# the buffers and cost 100 ps of setup on the clock tree stage's database.
set long_net_length 150
rename global_route global_route_unbuffered
proc global_route {args} {
  if {"-congestion_iterations" in $args} {
    set_max_transition 320 [current_design]
    set_wire_rc -signal -layer M4
    repair_design -max_wire_length $::long_net_length
    setup_kit
    detailed_placement
    check_placement -verbose
  }
  global_route_unbuffered {*}$args
}

# scan enable
# The functional constraints hold scan_enable at 0, and repair leaves a constant net alone, so
# the enable's buffer tree from the clock-tree stage (sized on placement estimates) reached the
# routed top of e686dfb with 1,199 pins over 320 ps at SS on the extracted parasitics, up to
# 835 ps, where the placement estimate read 433 pins; the ECO's slew repair on the extracted
# layout then timed its new nets with no wire and left 1,604 pins over the limit, up to 5.9 ns,
# after its reroute (runs/top-closure.rst). The enable's tree is therefore repaired here, on
# the global route's parasitics, right after the shared step's repair of the other nets: the
# case is lifted, every net outside the tree is held, and the tree is repaired to 80% of the
# limit.
set enable_slew_margin 20
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set front [list [[$block findBTerm scan_enable] getNet]]
  set nets {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  dict values $nets
}

rename repair_design repair_design_of_the_tool
proc repair_design {args} {
  repair_design_of_the_tool {*}$args
  if {[llength $args] || ![info exists ::clock_tree_built]} {
    return
  }
  set enable_nets [scan_enable_nets]
  set in_tree [dict create {*}[concat {*}[lmap net $enable_nets {list [$net getName] 1}]]]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $in_tree [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  unset_case_analysis [get_ports scan_enable]
  puts "route: scan enable tree of [llength $enable_nets] nets repaired with [llength $held] nets held"
  try {
    repair_design_of_the_tool -slew_margin $::enable_slew_margin -cap_margin $::enable_slew_margin
  } finally {
    set_case_analysis 0 [get_ports scan_enable]
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
}

source flow/route.tcl

# the top's ECO stage: the shared one, with the slices routable over on M7 by the global
# router (flow/mre_top/routable_blocks.tcl), the nets into the slices held to a slew limit,
# and a detailed route that keeps the wires of the nets that the repair left alone
source flow/common.tcl
source flow/mre_top/routable_blocks.tcl

# The slices' Liberty views give their pins no slew limit, so no repair of the top buffered the
# nets that end on them: the 450 um net from scan_in[189] to the east slice's chain input kept a
# 3.3 ns slew and missed setup by 458 ps in func at global route (runs/top-route.rst). Before its
# first timing repair, the top's ECO holds every pin to the 320 ps limit of the kit's cells, for
# this session only (the SDC that sign-off reads is unchanged), and repairs slew and load.
set top_slew_repaired 0
set top_masters_before {}
rename repair_timing repair_timing_of_the_tool
proc repair_timing {args} {
  if {!$::top_slew_repaired} {
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::top_masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set_max_transition 320 [current_design]
    repair_design
    set ::top_slew_repaired 1
  }
  repair_timing_of_the_tool {*}$args
}

# The shared repair step locks every cell that was placed before the repair, so that only new
# cells move, and destroys the wires of the nets whose pins changed. On the top the repair also
# resized 1,500 or so cells in place, and locked at their new widths they overlapped their
# neighbors (DPL-0033, 437 overlaps). A cell whose master changed is therefore released to the
# legalizer, and the nets on every cell that was resized or moved lose their wires too, since
# their pins are not where the wires end (72,841 violations in the first iteration of a route
# that kept them).
rename detailed_placement detailed_placement_of_the_tool
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set name [$inst getName]
    if {[dict exists $::top_masters_before $name] && [lindex [dict get $::top_masters_before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "eco: $released resized cells released to the legalizer"
  detailed_placement_of_the_tool {*}$args

  set moved 0
  set nets 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::top_masters_before $name]} continue
    if {[dict get $::top_masters_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
  }
  puts "eco: $moved cells resized or moved, $nets of their nets lose their wires"
}

# The shared route step routes every signal net again, which the slice does in minutes and the
# top's first detailed route took hours for. Here the repair step has already destroyed the wires
# of the nets whose pins changed; the others keep theirs, and the router routes the changed nets
# on their new guides and repairs what they meet. Where a kept wire leaves a pin beside a new
# cell without an access point (DRT-1231, which stops the router before it changes anything),
# or where the route ends with violations, which it does not mend on kept wires (8 shorts on
# M2 and M3 in a trial on the slice's ECO), the wires of the nets on those pins, or in those
# violations and on the cells around them, are destroyed too and the route runs again, five
# times at most.
# signal nets on the cells that lie within MARGIN um of any of BOXES (x0 y0 x1 y1 in um)
proc nets_near {block boxes margin} {
  # cells are found by the 10 um bin of their lower left corner, so each box also looks one bin
  # to the west and south (every standard cell is narrower than a bin)
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set wanted {}
  foreach box $boxes {
    lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
    set m [expr {round($margin * $dbu)}]
    set box [list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]
    for {set bx [expr {[lindex $box 0] / $bin - 1}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bin - 1}]} {$by <= [lindex $box 3] / $bin} {incr by} {
        dict lappend wanted "$bx,$by" $box
      }
    }
  }
  set names {}
  if {[dict size $wanted] == 0} {
    return $names
  }
  foreach inst [$block getInsts] {
    set bb [$inst getBBox]
    set key "[expr {[$bb xMin] / $bin}],[expr {[$bb yMin] / $bin}]"
    if {![dict exists $wanted $key]} continue
    foreach box [dict get $wanted $key] {
      lassign $box x0 y0 x1 y1
      if {[$bb xMax] < $x0 || [$bb xMin] > $x1 || [$bb yMax] < $y0 || [$bb yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      break
    }
  }
  return $names
}

proc top_eco_route {} {
  global out_dir
  read_db $out_dir/eco_placed.odb
  read_kit_libs {SS FF}
  setup_kit
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco: $unrouted signal nets without wires before the detailed route"
  set drc $out_dir/reports/eco_drc.rpt
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    # the nets to route again: those on pins left without an access point when the router
    # stopped, or those in its remaining violations
    set names {}
    if {$failed} {
      foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        # the router prints the database's names, escapes and all
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL"} {
          error "eco: no pin $pin in the design"
        }
        if {[$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      set why "stopped on [llength $names] pins without access"
    } else {
      set report [read [open $drc]]
      set violations [regexp -all {violation type:} $report]
      if {$violations == 0} break
      foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        lappend names $name
      }
      # rerouted alone, the two nets of a short met again at the same place in the trial, so
      # the nets of every cell within a micron of a violation go too
      set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report]
      lappend names {*}[nets_near $block [lmap {match x0 y0 x1 y1} $boxes {list $x0 $y0 $x1 $y1}] 1.0]
      set why "ended with $violations violations"
    }
    set cleared 0
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: round $round $why; $cleared nets lose their wires"
    if {$round == 5 || $cleared == 0} {
      if {$failed} {
        error "eco: detailed route stopped: $message"
      }
      puts "eco: the route keeps its violations after round $round"
      break
    }
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
  check_antennas -report_file $out_dir/reports/eco_antennas.rpt
  write_stage eco
  write_parasitics eco
}

if {$::env(ECO_STEP) eq "route"} {
  top_eco_route
} else {
  source flow/eco.tcl
}

# the top's ECO stage: the shared one, with the slices routable over on M7 by the global
# router (flow/mre_top/routable_blocks.tcl), the nets into the slices held to a slew limit,
# and the cells that repair resized released to the legalizer
source flow/common.tcl
source flow/mre_top/routable_blocks.tcl
source flow/mre_top/port_leaves.tcl
source flow/mre_top/port_buffers.tcl

# The slices' Liberty views give their pins no slew limit, so no repair of the top buffered the
# nets that end on them: the 450 um net from scan_in[189] to the east slice's chain input kept a
# 3.3 ns slew and missed setup by 458 ps in func at global route (runs/top-route.rst). Before its
# first timing repair, the top's ECO holds every pin to the 320 ps limit of the kit's cells, for
# this session only (the SDC that sign-off reads is unchanged), and repairs slew and load.
# Ahead of that, any port left with two buffers in series loses one (the clock-tree stage of
# commit 5a26fa9 left 2,011, about 25 ps on every enqueue copy bit), and the port stages'
# clock leaves are delayed where their registers' end and start slacks differ
# (flow/mre_top/port_leaves.tcl). Removed buffers leave the shared step's list of placed cells.
set top_slew_repaired 0
set top_masters_before {}
rename repair_timing repair_timing_of_the_tool
proc repair_timing {args} {
  if {!$::top_slew_repaired} {
    # Only pairs whose named buffer is a port buffer of buffer_ports (input*, output*) go;
    # on the routed top of d8a18b0 the other pairs held a hold or repair buffer beside the
    # port buffer (a BUFx12f hold buffer ahead of enq6_ready's port buffer), which stays.
    set names [lsearch -all -inline -regexp [port_buffer_pairs] {^(input|output)[0-9]+$}]
    if {[llength $names]} {
      set removed [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
      set ::placed [lmap inst $::placed {expr {[dict exists $removed [$inst getName]] ? [continue] : $inst}}]
      # remove_buffers takes out every buffer when a name matches nothing
      if {[llength [get_cells -quiet $names]] != [llength $names]} {
        error "eco: a doubled port buffer is not found by name"
      }
      remove_buffers {*}$names
    }
    puts "eco: [llength $names] doubled port buffers removed"
    shift_port_leaves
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

  # Hold repair puts its buffer beside the driver. On the top, the drivers of the nets into
  # the slices' desc_in_data pins are the intake ports' buffers at the die's edges, so each
  # HB1xp67 drove the 90 to 140 um wire to the spine itself: the first full pass read slews to
  # 827 ps, 33 fF on HB1xp67 outputs and -283.0 ps of setup into slice 5 after its reroute
  # (runs/top-full-pass.rst). A new hold buffer whose one load lies more than 20 um away is
  # therefore moved beside that load before legalization, so that its driver drives the long
  # wire. In a trial repair step the global-route estimate went from -283.1 to -62.8 ps, with
  # no hold buffer over 150 ps of slew (276 buffers moved).
  set dbu [$block getDbUnitsPerMicron]
  set relocated 0
  foreach inst [$block getInsts] {
    if {[dict exists $::top_masters_before [$inst getName]]} continue
    if {![string match HB1* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set box [[lindex $loads 0] getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($load_x - $x) + abs($load_y - $y) > 20 * $dbu} {
      $inst setLocation [expr {$load_x - [[$inst getMaster] getWidth] / 2}] $load_y
      incr relocated
    }
  }
  puts "eco: $relocated hold buffers moved beside their loads"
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

  # The clk port's own net, the 3 um from the pin to the tree's root buffer, carries the
  # H-tree's double-width rule, and its wire met the single-width M7 pin in three shapes
  # that the router reads as Rect Only and kept through the 61 iterations of the top's
  # detailed route. The ECO's reroute takes it at the layer's own width.
  set clk_net [[$block findBTerm clk] getNet]
  if {[$clk_net getNonDefaultRule] ne "NULL"} {
    $clk_net setNonDefaultRule NULL
    puts "eco: the clk port's net leaves the double-width rule"
  }
}

# The route keeps the wires of every net that the repair left alone. The repair step above
# destroys the wires of each net whose pins changed and of every net on a cell that was
# resized or moved, so that no kept wire ends where a pin no longer is (a route that kept
# those read 41,687 violations in its first iteration, runs/top-route.rst). The shared step
# routes every signal net again: on the top of commit d8a18b0 the first detailed route took
# 2 h 48 min, and a full reroute would take as long again (runs/top-closure.rst). A pin whose access point
# the new neighbours took stops the router with DRT-1231 on a net that kept its wire; that
# net loses its wire and the route is run again, up to four times. The first route's count
# levelled at 14 to 21 violations from its 22nd iteration, and its 64th took 75 minutes on one
# thread in one region, so this route stops after 30 iterations and writes the router's report
# every 10.
proc route_kept_wires {} {
  global out_dir
  read_db $out_dir/eco_placed.odb
  read_kit_libs {SS FF}
  setup_kit
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  set block [ord::get_db_block]
  # The nets in the first route's violation report lose their wires too, so that the router
  # starts them anew (on d8a18b0: 14 M6 shorts of long scan and buffer nets against the
  # slices' obstructions at the channels' edges and the M6 straps beside them).
  set stream [open $out_dir/reports/route_drc.rpt]
  set named [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  set released 0
  foreach entry $named {
    set net [$block findNet [string range $entry 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  puts "eco: $released nets of the first route's violations lose their wires"
  set kept 0
  set bare 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
      incr bare
    } else {
      incr kept
    }
  }
  puts "eco: the route keeps the wires of $kept nets and routes $bare"
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 30 \
      -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $round == 4} {
      error "eco: the route stopped in round $round: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for the pin $pin that DRT-1231 names"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: round $round: [$net getName] loses its wire (DRT-1231 at $pin)"
      }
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
  route_kept_wires
} else {
  source flow/eco.tcl
}

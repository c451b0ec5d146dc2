source flow/common.tcl

# a net's pins, for finding the nets that the repair touched
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# An edit's frame: the nets' pins and the placed cells are noted, and the global route is
# opened for the edits. The globals before and placed are the frame's state.
proc eco_start {} {
  global before placed
  set block [ord::get_db_block]
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  global_route -start_incremental
}

# the frame's close: the new cells are legalized, the nets whose pins changed lose their
# wires and get new guides, and the database is written as eco_placed
proc eco_finish {} {
  global before placed out_dir
  set block [ord::get_db_block]

  # only the new cells move; the others keep their places and so their wires
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed get new guides
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: $changed nets changed"
  global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt
  report_placement
  write_stage eco_placed
}

switch $::env(ECO_STEP) {
  repair {
    read_db $out_dir/routed.odb
    read_kit_libs {SS FF}
    setup_kit
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    set block [ord::get_db_block]

    # estimates before routing put more delay on short paths than extraction finds, so the last
    # misses are repaired on the extracted layout, each corner from the same parasitics
    foreach corner {SS FF} {
      read_spef -corner $corner $out_dir/routed.spef
    }
    report_stage_timing eco_before

    eco_start
    repair_timing -setup -setup_margin 0 -repair_tns 100
    unset_dont_use HB1xp67_ASAP7_75t_R
    repair_timing -hold -hold_margin 5
    set_dont_use HB1xp67_ASAP7_75t_R
    eco_finish
  }

  route {
    read_db $out_dir/eco_placed.odb
    read_kit_libs {SS FF}
    setup_kit
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

    # every signal net is routed again on its guides: routing only the changed nets stopped on
    # pins of untouched flops beside the new buffers, which had no access point left (DRT-1231)
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
      error "nets are left unrouted"
    }
    check_antennas -report_file $out_dir/reports/eco_antennas.rpt
    write_stage eco
    write_parasitics eco
  }

  judge {
    judge_stage eco eco $::env(CORNER) $::env(MODE_SDC) $out_dir/eco.spef
  }
}

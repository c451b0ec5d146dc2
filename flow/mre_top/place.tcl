source flow/common.tcl
source flow/scan.tcl
source flow/mre_top/wire_rc.tcl

# the constraint checks of the shared placement script
proc check_constraints {sdc} {
  sta::redirect_string_begin
  check_setup -verbose
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    error "check_setup is not clean with [file tail $sdc]"
  }
  puts "constraints: [file tail $sdc] is clean"
}

proc load_placement {db} {
  global out_dir
  read_db $out_dir/$db.odb
  read_kit_libs SS
  setup_kit
}

# A chain's last flop reaches its scan_out port on the west edge, up to 460 um away. A
# buffer beside the flop takes that wire, which repair had buffered at its middle: an entry
# flop of a port stage then drove 85 um to the buffer on its copy's path to the pins. The
# buffers go in after remove_buffers, which would take them out again.
proc buffer_scan_outs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set flop ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq ""} continue
    set buffer [odb::dbInst_create $block $master scan_out${index}_buffer]
    set wire [odb::dbNet_create $block scan_out${index}_wire]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    $bterm connect $wire
    set box [$flop getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "place: $count scan_out buffers beside the chains' last flops"
}

# the top's own chains
# Ports whose scan_out is still tied low belong to the top; the others carry the
# slices' chains. Each clock domain gets chains in proportion to its flops, cut
# into strips by x like the slice's.
proc stitch_top_chains {report} {
  global scan_chain_limit
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $index
        break
      }
    }
  }
  set ports [lsort -integer $ports]

  # The port stages' flops in the south margin get chains of their own. A chain that
  # climbed from the margin across the south row of slices to the spine hung a 100 um
  # scan wire on an entry flop's output, which repair then buffered in the spine, on the
  # copy's path to its pin.
  set south_row [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set south_row [expr {min($south_row, [[$inst getBBox] yMin])}]
    }
  }
  set domains {}
  foreach inst [scan_flops] {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock from a port"
    }
    set domain $root
    if {[lindex [flop_center $inst] 1] < $south_row} {
      set domain "$root/south"
    }
    dict lappend domains $domain $inst
  }
  # The APB clock's chain is stitched last, so that it takes the last free pair, which the
  # SDC times against pclk; the stitch stops if that pair is another.
  set apb_pair 255
  if {[dict exists $domains pclk]} {
    set apb_flops [dict get $domains pclk]
    dict unset domains pclk
    dict set domains pclk $apb_flops
  }
  set total [llength [scan_flops]]
  set left [llength $ports]
  set remaining [dict size $domains]
  set position 0
  set file [open $report w]
  puts $file "chain domain length first last"
  set over {}
  dict for {root flops} $domains {
    incr remaining -1
    set count [expr {max(1, min($left - $remaining, round(double([llength $flops]) * [llength $ports] / $total)))}]
    if {$remaining == 0} {
      set count $left
    }
    incr left -$count
    set chain_ports [lrange $ports $position [expr {$position + $count - 1}]]
    incr position $count

    set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[flop_center $inst]}]]
    set size [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $placed [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
      set order [lmap entry [concat $up $down] {lindex $entry 0}]
      set index [lindex $chain_ports $chain]
      connect_chain $order "scan_in\[$index\]" "scan_out\[$index\]"
      puts $file "$index $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
      if {[string match pclk* $root] && $index != $apb_pair} {
        error "the APB clock's chain took scan_in\[$index\], where the SDC times scan_in\[$apb_pair\] against pclk"
      }
      if {[llength $order] > $scan_chain_limit} {
        lappend over "scan_in\[$index\] ([llength $order] flops of $root)"
      }
    }
  }
  close $file
  puts "scan: $total flops stitched into [llength $ports] chains of the top"
  if {[llength $over] > 0} {
    error "scan chains over $scan_chain_limit flops: $over"
  }
}

# spine utilization: cells whose origin lies between the two rows of slices
proc report_spine {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bottom 0
  set top [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mre_slice"} continue
    if {[$inst getOrient] eq "R0"} {
      set top [expr {min($top, [[$inst getBBox] yMin])}]
    } else {
      set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
  }
  set core [$block getCoreArea]
  set spine_area [expr {double([$core xMax] - [$core xMin]) * ($top - $bottom) / $dbu / $dbu}]
  set inside 0.0
  set all 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all [expr {$all + $area}]
    set y [[$inst getBBox] yMin]
    if {$y >= $bottom && $y < $top} {
      set inside [expr {$inside + $area}]
    }
  }
  puts [format "spine: %.0f um2 of %.0f um2, utilization %.1f%%; %.0f um2 of cells in the top" \
    $inside $spine_area [expr {100.0 * $inside / $spine_area}] $all]
}

# named paths: the crossbar's request, grant, select and pop, the port gate and
# the enqueue ready
proc report_named_paths {file} {
  set stream [open $file w]
  close $stream
  foreach {title from to} {
    "request to arbiter" {g_input*request*} {g_port*u_arbiter*}
    "arbiter to grant copies" {g_input*request* g_port*u_arbiter*} {g_port*u_select.g_select* g_port*u_select.granted*}
    "head to port register" {g_input*head_data*} {g_port*u_select.copy_data*}
    "port register to port stage" {g_port*u_select.copy*} {g_port*u_port_stage*}
    "credit to arbiter" {g_port*u_port_stage.credit*} {g_port*u_arbiter*}
    "pop to input buffer" {pop*} {g_input*}
  } {
    set stream [open $file a]
    puts $stream "== $title"
    close $stream
    report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] \
      -format full -fields {fanout cap slew} -digits 1 >> $file
  }
  set stream [open $file a]
  puts $stream "== port gate"
  close $stream
  report_checks -path_delay max -from [get_cells {u_reset_ctrl.intake_open*}] -format full \
    -fields {fanout cap slew} -digits 1 >> $file
  foreach port {0 7} {
    set stream [open $file a]
    puts $stream "== enqueue copy of port $port"
    close $stream
    report_checks -path_delay max -to [get_ports "enq${port}_data* enq${port}_valid"] -format full \
      -fields {fanout cap slew} -digits 1 >> $file
    set stream [open $file a]
    puts $stream "== enqueue ready of port $port"
    close $stream
    report_checks -path_delay max -from [get_ports enq${port}_ready] -format full \
      -fields {fanout cap slew} -digits 1 >> $file
  }
}

switch $::env(PLACE_STEP) {
  global {
    load_placement pdn
    read_constraints $::env(SDC_FUNC)

    # two sites each side: the padding weighs most on the small cells of the crossbar's
    # logic, which set the pin density that the detailed router meets (flow/top.mk)
    global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 2 -pad_right 2
    stitch_top_chains $out_dir/reports/scan_chains.txt
    check_constraints $::env(SDC_FUNC)
    write_stage global
  }

  constraints {
    load_placement global
    read_constraints $::env(MODE_SDC)
    check_constraints $::env(MODE_SDC)
  }

  detail {
    load_placement global
    read_constraints $::env(SDC_FUNC)
    estimate_parasitics -placement
    report_stage_timing global

    # The spine's regions guide the global placement only. A region keeps out
    # every cell outside its group, repair buffers too, so they are dissolved
    # before repair and legalization.
    set block [ord::get_db_block]
    set dissolved [llength [$block getRegions]]
    foreach group [$block getGroups] {
      odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
      odb::dbRegion_destroy $region
    }
    puts "place: $dissolved regions dissolved after global placement"

    # Synthesis buffers give way to a buffer at every switching port, placed at
    # its pin, then slew, load and setup repair.
    # The slices' Liberty views give their pins no slew limit, so the kit's 320 ps is set on
    # every pin for this session: the scan inputs of slice 7, 460 um from their ports, had
    # kept one BUFx24 and a 2.3 ns slew through placement.
    remove_buffers
    buffer_scan_outs
    buffer_ports -inputs -outputs
    set_max_transition 320 [current_design]
    repair_design -buffer_gain 4.0
    repair_timing -setup -repair_tns 100
    detailed_placement

    # Repair buffers on wires across a row of slices land on the slices and are
    # legalized far away, so a second round repairs what legalization undid.
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_stage_timing place
    report_named_paths $out_dir/reports/place.named.rpt
    report_design_area
    report_spine
    report_placement
    write_stage placed

    write_def $out_dir/placed.def
    exec -ignorestderr $::env(PYTHON_EXE) scripts/layout_image.py $out_dir/placed.def $out_dir/placed.png {*}[kit_lef_files]
  }
}

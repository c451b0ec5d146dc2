source flow/common.tcl
source flow/scan.tcl

read_kit_lefs
read_kit_libs SS
read_verilog $out_dir/synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}
proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# scan flops first, so that the outline is sized on the scan netlist
swap_scan_flops

# outline: sized for 54% utilization on the routed slice, macros counted. The clock tree, repair
# and hold buffers grew the cell area from 2,973.8 um2 in the scan netlist to 3,363.9 um2 in the
# routed slice of the first full pass, so the scan netlist's cells are counted with that growth.
# The top's die of 140,000 um2 holds the outline to 105 x 94.5 um. Width is on the M5 and site
# grids, height on the M4 and row grids.
set utilization 0.54
set growth 1.131
set aspect [expr {94.0 / 105.0}]
set width_limit 105.0
set height_limit 94.5
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set outline_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set height [expr {min(round(sqrt($outline_area * $aspect) / 2.16), floor($height_limit / 2.16)) * 2.16}]
set width [expr {min(ceil($outline_area / $height / 0.432), floor($width_limit / 0.432)) * 0.432}]
puts [format "floorplan: %.1f um2 of cells and %.1f um2 of macros, outline %.3f x %.3f um, utilization %.1f%% now and %.1f%% expected when routed" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  [expr {100.0 * ($cell_area * $growth + $macro_area) / ($width * $height)}]]

# the rows stop two rows short of the north and south edges, so that the outer supply rails and
# their vias lie inside the outline, and a little short of the west and east edges, so that
# only the M6 straps reach the edge as supply pins
set core_margin 0.54
set core_top [expr {$height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0.216 $core_margin [expr {$width - 0.216}] $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl
setup_kit

# macros: one row against the outer (north) edge, in pairs whose pin edges face a shared
# channel open to the south; the list banks take the west pairs and the recirculation queue
# the east pair, and every macro's pins lie on its west edge in R0, so the west macro of a
# pair is mirrored to MY
set halo_x 1.0
set halo_y 1.08
set banks {}
set queues {}
set by_name [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]]
foreach inst [lmap entry $by_name {lindex $entry 1}] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 { lappend banks $inst }
    fakeregfile_64x64 { lappend queues $inst }
    default { error "unexpected macro [$inst getName]" }
  }
}
if {[llength $banks] != 4 || [llength $queues] != 2} {
  error "expected four list banks and two recirculation macros, found [llength $banks] and [llength $queues]"
}
set pairs [list [lrange $banks 0 1] [lrange $banks 2 3] $queues]

# a pair's channel holds five hold buffers (HB1xp67) for each macro input that a cell drives, and
# carries those inputs and the outputs south on the M3 and M5 tracks, each at half density; tied
# inputs end at tie cells beside them
proc channel_width {pair} {
  set buffer [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set tracks_per_um [expr {1 / 0.036 + 1 / 0.048}]
  set inputs 0
  set pins 0
  set depth 0.0
  foreach inst $pair {
    set depth [expr {max($depth, [um [[$inst getMaster] getHeight]])}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      incr pins
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
  }
  set for_hold [expr {5 * $inputs * $buffer_area / (0.5 * $depth)}]
  set for_routing [expr {$pins / (0.5 * $tracks_per_um)}]
  set width [expr {ceil(max(10.0, $for_hold, $for_routing) / 0.054) * 0.054}]
  puts [format "floorplan: channel of %s %.2f um (%d driven inputs need %.2f um for hold buffers, %d pins %.2f um of tracks)" \
    [[[lindex $pair 0] getMaster] getName] $width $inputs $for_hold $pins $for_routing]
  return $width
}

set channels {}
set used 0.0
foreach pair $pairs {
  foreach inst $pair {
    set used [expr {$used + [um [[$inst getMaster] getWidth]]}]
  }
  set channel [channel_width $pair]
  lappend channels $channel
  set used [expr {$used + $channel}]
}
set gap [expr {($width - $used) / [llength $pairs]}]
if {$gap < 2 * $halo_x} {
  error "macro row does not fit: [format %.2f $gap] um between pairs"
}

set x [expr {$gap / 2}]
foreach pair $pairs channel $channels {
  lassign $pair west east
  foreach inst $pair orient {MY R0} {
    set master [$inst getMaster]
    set y [snap [expr {$core_top - [um [$master getHeight]]}] 0.048]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $y] -orientation $orient
    set x [expr {$x + [um [$master getWidth]]}]
    if {$inst eq $west} {
      set x [expr {$x + $channel}]
    }
  }
  set x [expr {$x + $gap}]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# rows leave a keep-out around each macro, and every row segment gets taps at both ends; a
# placement blockage over each keep-out holds global placement off it too
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# pins: the spine (south) edge carries the descriptor, copy, control, reset and scan ports, with
# clk at its centre; the credit links sit on the west and east edges below the macro row
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

proc place_row {names edge from to} {
  global width height
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      south {
        set x [expr {[snap [expr {$position - 0.012}] 0.048] + 0.012}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
      }
      west - east {
        set y [expr {[snap [expr {$position - 0.012}] 0.048] + 0.012}]
        set x [expr {$edge eq "west" ? 0 : $width}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# scan ports are spread along the whole edge, a pair for each chain, so that every chain
# starts and ends below its own strip of flops
proc spread_scan {names} {
  set inputs [ports scan_in*]
  set outputs [ports scan_out*]
  set chains [llength $inputs]
  set total [expr {[llength $names] + 2 * $chains}]
  set result {}
  set chain 0
  foreach name $names {
    if {$chain < $chains && [llength $result] >= int(($chain + 0.5) * $total / $chains) - 1} {
      lappend result [lindex $inputs $chain] [lindex $outputs $chain]
      incr chain
    }
    lappend result $name
  }
  for {} {$chain < $chains} {incr chain} {
    lappend result [lindex $inputs $chain] [lindex $outputs $chain]
  }
  return $result
}

set west_side [concat [ports desc_in_data*] [ports desc_in_valid] [ports desc_in_ready] \
  [ports ctl_addr*] [ports ctl_valid] [ports ctl_write] [ports rst_n]]
set east_side [concat [ports scan_enable] [ports ctl_done] [ports ctl_error] [ports ctl_wdata*] [ports ctl_rdata*] \
  [ports copy_out_credit] [ports copy_out_valid] [ports copy_out_data*]]
set south [spread_scan [concat $west_side [list clk] $east_side]]
set centre [lsearch $south clk]
set margin 1.0
place_row [lrange $south 0 [expr {$centre - 1}]] south $margin [expr {$width / 2 - 0.5}]
place_pin -pin_name clk -layer M5 -location [list [expr {[snap [expr {$width / 2 - 0.012}] 0.048] + 0.012}] 0] \
  -pin_size {0.024 0.240} -force_to_die_boundary
place_row [lrange $south [expr {$centre + 1}] end] south [expr {$width / 2 + 0.5}] [expr {$width - $margin}]

# a credit output faces the neighbour's credit input at the same height
set row_depth [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getMaster] getHeight]}]]
set band_top [expr {$core_top - $row_depth - 2 * $halo_y}]
set credit_low [expr {$band_top / 2 - 8.0}]
set credit_high [expr {$band_top / 2 + 8.0}]
place_row [concat [ports credit_w_in*] [ports credit_w_out*]] west $credit_low $credit_high
place_row [concat [ports credit_e_out*] [ports credit_e_in*]] east $credit_low $credit_high

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_stage floorplan

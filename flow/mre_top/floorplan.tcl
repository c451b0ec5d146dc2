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

# the top's own flops become scan flops; the slices bring their own chains
swap_scan_flops

# outline
# Four columns of slices with 10 um channels, and the spine between the two rows.
# The spine carries the eight 128-bit heads to the port registers at its centre
# on M2, M4 and M6. At 60 um its horizontal routing overflowed, most around the
# arbiters, so it is 80 um. The west and east margins are one channel wide and
# hold the intake port buffers, the north margin 8 um, and the south margin
# 20 um for the eight enqueue port stages under their pins.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 mre_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set channel 10.0
set spine 80.0
set margin_x $channel
set margin_north 8.0
set margin_south 20.0
set width [expr {4 * $slice_width + 3 * $channel + 2 * $margin_x}]
set height [expr {2 * $slice_height + $spine + $margin_north + $margin_south}]
set core_margin 1.08
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
setup_kit
puts [format "floorplan: die %.3f x %.3f um from slices of %.3f x %.3f um" $width $height $slice_width $slice_height]

# slices
# Slice k takes column k/2, north in R0 for even k and south in MX for odd k, so
# that every slice turns its spine edge to the spine.
proc slice_index {inst} {
  lindex [regexp -all -inline {\d+} [$inst getName]] end
}
set spine_top [expr {$margin_south + $slice_height + $spine}]
foreach inst $slices {
  set k [slice_index $inst]
  set x [expr {$margin_x + ($k / 2) * ($slice_width + $channel)}]
  if {$k % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $margin_south] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# the spine as placed, after the slices were put on the track grid
set spine_bottom 0.0
set spine_top $height
foreach inst $slices {
  set box [$inst getBBox]
  if {[slice_index $inst] % 2 == 0} {
    set spine_top [expr {min($spine_top, [um [$box yMin]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [um [$box yMax]])}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "floorplan: spine from %.3f to %.3f um" $spine_bottom $spine_top]

# rows keep 2 um from the slices, and every row segment has taps at both ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# channels beside the rows
# A cell in a channel between two slices of a row reaches the spine only along
# the channel, and its nets have no horizontal track over the slices, so the
# channels keep no rows. The credit links cross them as plain wires. Placement
# blockages there made the global placer diverge (GPL-0304).
set channels {}
foreach inst $slices {
  if {[slice_index $inst] >= 6} continue
  set box [$inst getBBox]
  lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu $channel]}] [$box yMax]]
}
proc in_channel {box} {
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set removed_rows 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
puts "floorplan: $removed_rows rows and $removed_taps taps removed from the channels beside the rows"

# M7 strap lattice
# The grid's M7 straps alternate VDD and VSS every half pitch from the offset.
# The enqueue and clock pins, which leave on M7, keep off them, and the grid
# script reads the lattice from here.
set m7_pitch 10.8
set m7_offset 2.7
set m7_width 0.544
foreach {name value} [list top_m7_strap_pitch $m7_pitch top_m7_strap_offset $m7_offset top_m7_strap_width $m7_width] {
  odb::dbDoubleProperty_create $block $name $value
}
set strap_keepouts {}
set reach [expr {$m7_width / 2 + 0.1}]
for {set x [expr {$core_margin + $m7_offset}]} {$x < $width} {set x [expr {$x + $m7_pitch / 2}]} {
  lappend strap_keepouts [list [expr {$x - $reach}] [expr {$x + $reach}]]
}

# pins
proc on_track {value offset pitch} {
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

proc place_pin_row {names layer edge start step {keepouts {}}} {
  global width height
  set position $start
  foreach name $names {
    foreach interval $keepouts {
      if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
        set position [expr {$position + $step * ceil(([lindex $interval 1] - $position) / $step + 1e-9)}]
      }
    }
    switch $edge {
      west  { set location [list 0 $position]; set size {0.240 0.024} }
      east  { set location [list $width $position]; set size {0.240 0.024} }
      south { set location [list $position 0]; set size {0.032 0.240} }
      north { set location [list $position $height]; set size {0.032 0.240} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {prefix bits} {
  set names {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend names "$prefix\[$bit\]"
  }
  return $names
}

# intake, within the spine's height
# The pipe whose slice is nearest the edge takes the outer band of its half, so
# the four buses of a side turn off to their slices without crossing.
set intake_pitch 0.096
set band [expr {130 * $intake_pitch}]
set band_centres [list [expr {$spine_middle + 22.5}] [expr {$spine_middle + 7.5}] \
  [expr {$spine_middle - 7.5}] [expr {$spine_middle - 22.5}]]
foreach {edge pipes} {west {0 2 3 1} east {6 4 5 7}} {
  foreach k $pipes centre $band_centres {
    set names [concat intake${k}_valid intake${k}_ready [bus intake${k}_data 128]]
    set start [on_track [expr {$centre + $band / 2}] 0.012 0.048]
    place_pin_row $names M4 $edge $start -$intake_pitch
  }
}

# APB, resets and scan on the west edge, north and south of the spine
set scan_chains [llength [get_ports scan_in*]]
set control [concat pclk presetn rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 16] \
  [bus apb_pstrb 4] [bus apb_pwdata 32] apb_pready apb_pslverr [bus apb_prdata 32] scan_enable \
  [bus scan_in $scan_chains]]
place_pin_row $control M4 west [on_track [expr {$spine_top + 1.0}] 0.012 0.048] 0.24
place_pin_row [bus scan_out $scan_chains] M4 west [on_track [expr {$spine_bottom - 1.0}] 0.012 0.048] -0.24

# enqueue, on the south edge above each port stage
set enqueue_pitch 0.256
for {set port 0} {$port < 8} {incr port} {
  set centre [expr {$width * (2 * $port + 1) / 16.0}]
  set names [concat enq${port}_valid enq${port}_ready [bus enq${port}_data 128]]
  set start [on_track [expr {$centre - [llength $names] * $enqueue_pitch * 0.55}] 0.016 0.064]
  place_pin_row $names M7 south $start $enqueue_pitch $strap_keepouts
}

# clock, at the middle of the north edge, above the north row's middle channel
place_pin_row clk M7 north [on_track [expr {$width / 2}] 0.016 0.064] 0.064 $strap_keepouts

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# regions
# A region guides the global placement only, and the place stage dissolves it
# before repair and legalization. This placer keeps every cell outside a
# region's group out of the region, so a region's group also claims the logic
# that feeds only its registers, or that logic piles up at its edges (first
# pass: 8,738 overflow with the crossbar's logic in the gaps between bands).
proc cells_matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no cells match $patterns"
  }
  return $found
}

# the combinational cells that feed only the group: a cell joins when every
# load of its outputs is in the group already; cells on a port's net stay free
proc claim_fanin_logic {group insts} {
  set members {}
  foreach inst $insts {
    dict set members [$inst getName] 1
  }
  set work $insts
  while {[llength $work] > 0} {
    set work [lassign $work inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [dict exists $members [$driver getName]] || [$driver getGroup] ne "NULL"} continue
      set master [$driver getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential]} continue
      set exclusive 1
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal]} continue
        set output_net [$output getNet]
        if {$output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
          set exclusive 0
          break
        }
        foreach load [$output_net getITerms] {
          if {[$load isOutputSignal]} continue
          if {![dict exists $members [[$load getInst] getName]]} {
            set exclusive 0
            break
          }
        }
        if {!$exclusive} break
      }
      if {!$exclusive} continue
      $group addInst $driver
      dict set members [$driver getName] 1
      lappend insts $driver
      lappend work $driver
    }
  }
  return $insts
}

# the combinational cells between a group's registers and the output ports that
# they drive, which the walk above leaves free
proc claim_output_logic {group ports} {
  set claimed 0
  set work {}
  foreach port $ports {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [$iterm getInst]
      }
    }
  }
  while {[llength $work] > 0} {
    set work [lassign $work inst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr claimed
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend work [$candidate getInst]
        }
      }
    }
  }
  return $claimed
}

proc make_region {name box insts claim} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set registers [llength $insts]
  if {$claim} {
    set insts [claim_fanin_logic $group $insts]
  }
  puts [format "floorplan: region %s, %d registers and %d cells of their logic in %.1f x %.1f um at (%.1f, %.1f)" \
    $name $registers [expr {[llength $insts] - $registers}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# Arbiters, pop registers and the eight port registers with their grant copies
# and crossbar selects at the spine's centre, so that a head crosses at most
# half the spine. The input buffers keep bands along both edges of the spine.
# A box of 100 x 40 um held 10,886 cells at 46.9% of its area and 16.0 pins per
# um2 after global route (24% and 6.0 in the spine beside it), and the detailed
# route stalled there on M2 and M3 (runs/top-closure.rst); 150 x 52 um gives the
# same cells nearly twice the area and leaves 14 um of the spine above and below.
set centre_width 150.0
set centre_height 52.0
set box [list [expr {($width - $centre_width) / 2}] [expr {$spine_middle - $centre_height / 2}] \
  [expr {($width + $centre_width) / 2}] [expr {$spine_middle + $centre_height / 2}]]
make_region spine_centre $box [cells_matching [list {g_port\[*\].u_arbiter.*} {pop\[*\]*} \
  {g_port\[*\].u_select.*} {u_reset_ctrl.arbiter_rst_n*}]] 1

# Each port stage fills the south margin under its pins, clear of the slices'
# halo. The copies reach it from the port register on M7 across the south row.
set stage_width [expr {$width / 8 - 2.0}]
for {set port 0} {$port < 8} {incr port} {
  set centre [expr {$width * (2 * $port + 1) / 16.0}]
  set box [list [expr {max($centre - $stage_width / 2, $core_margin + 0.5)}] [expr {$core_margin + 0.5}] \
    [expr {min($centre + $stage_width / 2, $width - $core_margin - 0.5)}] [expr {$margin_south - 2.5}]]
  make_region port_stage$port $box [cells_matching [list "g_port\\\[$port\\\].u_port_stage.*" \
    "u_reset_ctrl.port_rst_n\\\[$port\\\]*"]] 1
  set group [$block findGroup port_stage$port]
  set claimed [claim_output_logic $group [concat enq${port}_valid [bus enq${port}_data 128]]]
  puts "floorplan: region port_stage$port, $claimed cells of the pins' multiplexers"
}

write_stage floorplan

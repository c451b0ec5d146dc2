source flow/common.tcl

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bump array
# Each rail has a 50 um array, and VSS sits half a pitch from VDD in x and y.
# A VDD row and a VSS row lie over each row of slice macros, which sit against
# the die's outer edges.
set bump_pitch 50.0
set pad_size 16.0
set macro_row_depth 44.0
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    lappend slices $inst
  }
}
set south_edge $die_height
set north_edge 0.0
foreach inst $slices {
  set south_edge [expr {min($south_edge, [um [[$inst getBBox] yMin]])}]
  set north_edge [expr {max($north_edge, [um [[$inst getBBox] yMax]])}]
}
set vdd_row [expr {$south_edge + $macro_row_depth / 2 - $bump_pitch / 4}]
set vdd_column [expr {$die_width / 2 - $bump_pitch / 4}]

# the first point at or above low of a lattice through position
proc first_on {position low pitch} {
  expr {$position - $pitch * floor(($position - $low) / $pitch)}
}

set bumps {}
set half_pad [expr {$pad_size / 2}]
foreach {net x0 y0} [list VDD $vdd_column $vdd_row \
    VSS [expr {$vdd_column + $bump_pitch / 2}] [expr {$vdd_row + $bump_pitch / 2}]] {
  for {set y [first_on $y0 $half_pad $bump_pitch]} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [first_on $x0 $half_pad $bump_pitch]} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      lappend bumps [list $net $x $y]
    }
  }
}

# core grid; its M9 straps are the top's supply pins, so that the abstract for chip
# integration carries VDD and VSS as the slice's carries its M6 straps
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross the slices and land on their M6 supply pins, on the lattice
# that the floorplan kept the M7 pins off
foreach name {pitch offset width} {
  set m7_$name [[odb::dbDoubleProperty_find $block top_m7_strap_$name] getValue]
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -starts_with POWER -offset $m7_offset

# M8 and M9
# The straps alternate VDD and VSS every 5 um, on a lattice tied to the bumps,
# so that two straps of a bump's own rail pass under its pad in each direction.
# M8 is at its widest over the macro rows, where the current density is highest.
# M9 carries each bump's current first, at 0.4 ohm a square in sign-off's
# extraction: at 1.6 um the routed top read 2.501% of VSS drop against the 2.5%
# share, so its straps take 1.9 um, just under the deck's 2 um limit (M9.W.5).
set lattice [expr {$bump_pitch / 10}]
set rail_pitch [expr {2 * $lattice}]
set m9_width 1.9
set m9_first [first_on [expr {$vdd_column - $lattice}] [expr {$core_x + $m9_width}] $rail_pitch]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $rail_pitch \
  -spacing [expr {$lattice - $m9_width}] -starts_with POWER -offset [expr {$m9_first - $core_x}]

set bands [list \
  [list 1.6 [expr {$core_y + 1.0}] $south_edge] \
  [list 2.0 $south_edge [expr {$south_edge + $macro_row_depth}]] \
  [list 1.6 [expr {$south_edge + $macro_row_depth}] [expr {$north_edge - $macro_row_depth}]] \
  [list 2.0 [expr {$north_edge - $macro_row_depth}] $north_edge] \
  [list 1.6 $north_edge $core_top]]
foreach band $bands {
  lassign $band width bottom top
  set first [first_on [expr {$vdd_row - $lattice}] $bottom $rail_pitch]
  set count [expr {int(floor(($top - $first) / $rail_pitch)) + 1}]
  if {$first + $lattice + $width > $core_top} {
    continue
  }
  add_pdn_stripe -grid top -layer M8 -width $width -pitch $rail_pitch \
    -spacing [expr {$lattice - $width}] -starts_with POWER \
    -offset [expr {$first - $core_y}] -number_of_straps $count
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# The core grid ends this far from the slices. At 2 um the via stacks of the first VSS rail
# above the south row (y 115.022 um) reached into the halo and were removed at all 76 straps
# (PDN-0195), and that row read 7.73% of drop on VSS at sign-off (runs/top-closure.rst).
define_pdn_grid -name slices -macro -cells mre_slice -halo {1.8 1.8 1.8 1.8}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# feed points
# Each bump feeds its rail at the crossings of the rail's M8 and M9 straps
# under its pad. They are written as the [power] sources of the sign-off
# configuration.
proc straps {net layer} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $boxes
}
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  set points {}
  foreach vertical [straps $net M9] {
    lassign $vertical vx0 vy0 vx1 vy1
    set cx [expr {($vx0 + $vx1) / 2}]
    if {$vx0 < $x - $half_pad || $vx1 > $x + $half_pad} {
      continue
    }
    foreach horizontal [straps $net M8] {
      lassign $horizontal hx0 hy0 hx1 hy1
      set cy [expr {($hy0 + $hy1) / 2}]
      if {$hy0 < $y - $half_pad || $hy1 > $y + $half_pad || $cx < $hx0 || $cx > $hx1 || $cy < $vy0 || $cy > $vy1} {
        continue
      }
      lappend points [list $cx $cy]
    }
  }
  if {[llength $points] == 0} {
    error [format "bump %s at (%.2f, %.2f) has no feed point" $net $x $y]
  }
  foreach point $points {
    dict lappend sources $net $point
  }
}
set stream [open $out_dir/power_sources.toml w]
puts $stream "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point [dict get $sources $net] {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $stream "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
  puts [format "pdn: %s fed at %d points" $net [llength $entries]]
}
close $stream
puts [format "pdn: %d bumps, the first VDD bump at (%.3f, %.3f)" [llength $bumps] {*}[lrange [lindex $bumps 0] 1 2]]

# the bumps are no terminals of the database, so the check takes the grid as fed
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
write_stage pdn

source flow/common.tcl

# targets of the slice's floorplan and scan
set utilization_target 54.0
set utilization_growth 4.0
set keep_out_min 1.0
set scan_chains 24
set scan_chain_limit 256
set top_layer M6
set supply_pin_layer M6
set spine_ports {desc_in_* copy_out_* ctl_* rst_n scan_enable scan_in* scan_out* clk}
set west_ports {credit_w_*}
set east_ports {credit_e_*}
set pair_masters {fakeram7_256x34 fakeram7_256x34 fakeregfile_64x64}

set failures 0
proc result {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

if {[info exists ::env(CHECK_DEF)]} {
  read_kit_lefs
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
  }
}

# utilization: the routed slice stands at the target within one point, so the placed one
# lies at most one point above it and below it by no more than the tree, repair and hold
# buffers add (2.2 points on the slice of plan revision 2)
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($width * $height)}]
result [expr {$utilization >= $utilization_target - $utilization_growth && $utilization <= $utilization_target + 1.0}] \
  utilization [format "%.1f%% of the %.1f x %.1f um outline, macros counted (target %.0f%% routed, at most %.0f points below it)" \
    $utilization $width $height $utilization_target $utilization_growth]

# macros: six in one row against the north edge, in three pairs whose pin edges face a shared
# channel, list banks west of the recirculation queue
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set centre [expr {$sum / $count}]
  if {$centre < [$box xMin] + [$box getDX] / 4} {
    return west
  } elseif {$centre > [$box xMax] - [$box getDX] / 4} {
    return east
  }
  return other
}

set row [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]]
set row [lmap entry $row {lindex $entry 0}]
result [expr {[llength $row] == 2 * [llength $pair_masters]}] macros "[llength $row] macros, [expr {2 * [llength $pair_masters]}] expected"
set core_top [[$block getCoreArea] yMax]
foreach inst $row {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result [expr {$core_top - [$box yMax] < [expr {0.1 * $dbu}] && $orient in {R0 MY}}] macro_row \
    [format "%s %s, top edge %.3f um below the north row edge" [$inst getName] $orient [um [expr {$core_top - [$box yMax]}]]]
}
foreach master $pair_masters index {0 2 4} {
  set west [lindex $row $index]
  set east [lindex $row [expr {$index + 1}]]
  if {$west eq "" || $east eq ""} {
    result 0 macro_pairs "pair [expr {$index / 2}] is incomplete"
    continue
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set sides "[pin_side $west] [pin_side $east]"
  set masters "[[$west getMaster] getName] [[$east getMaster] getName]"
  result [expr {$sides eq "east west" && $masters eq "$master $master" && $channel >= 2 * $keep_out_min}] macro_pairs \
    [format "%s and %s (%s), pins face %s, channel %.2f um" [$west getName] [$east getName] $master $sides $channel]
}

# keep-outs: no row and, once placement is legal, no cell within the keep-out of a macro, and a
# hard placement blockage over each keep-out for global placement
set legal [expr {!([info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global")}]
set intruders {}
set unblocked 0
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($keep_out_min * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set objects [$block getRows]
  if {$legal} {
    set objects [concat $objects $cells]
  }
  foreach object $objects {
    set area [$object getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "[$object getName] near [$macro getName]"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  incr unblocked [expr {!$covered}]
}
result [expr {[llength $intruders] == 0 && $unblocked == 0}] keep_out \
  "[llength $intruders] rows[expr {$legal ? " or cells" : ""}] within $keep_out_min um of a macro[expr {[llength $intruders] ? " ([lrange $intruders 0 3])" : ""}], $unblocked keep-outs without a blockage"

# pins: descriptor, copy, control, reset and scan ports on the spine (south) edge with clk at its
# centre, credit links west and east below the macro row, each output level with the input it meets
proc side_of {bterm} {
  global width height dbu
  set box [$bterm getBBox]
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == round($height * $dbu)} { return north }
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == round($width * $dbu)} { return east }
  return inside
}
set macro_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}] [expr {round($height * $dbu)}]]
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [side_of $bterm]
  set expected ""
  foreach {patterns edge} [list $spine_ports south $west_ports west $east_ports east] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected || ($side in {west east} && [[$bterm getBBox] yMax] > $macro_bottom)} {
    lappend misplaced "$name ($side)"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 7]" : ""}]"

set clock [$block findBTerm clk]
set offset [expr {$clock eq "NULL" ? 1e9 : [um [expr {[[$clock getBBox] xCenter] - [$die xCenter]}]]}]
result [expr {abs($offset) <= 1.0}] clock_pin [format "clk %.2f um from the centre of the spine edge" $offset]

set uneven 0
foreach {west_name east_name} {credit_w_in credit_e_out credit_w_out credit_e_in} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set west [$block findBTerm "$west_name\[$bit\]"]
    set east [$block findBTerm "$east_name\[$bit\]"]
    if {$west eq "NULL" || $east eq "NULL" || [[$west getBBox] yCenter] != [[$east getBBox] yCenter]} {
      incr uneven
    }
  }
}
result [expr {$uneven == 0}] credit_pins "$uneven credit bits not level with their neighbour's"

# scan: every chain runs from a scan_in port through flops of one clock domain to its scan_out
# port, within the length limit, with no synchronizer flop, and every SE pin on scan_enable
proc driver_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

set sync_prefixes {}
if {[info exists ::env(CHECK_SYNC)] && [file exists $::env(CHECK_SYNC)]} {
  set file [open $::env(CHECK_SYNC)]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend sync_prefixes "$line."
    }
  }
  close $file
}
proc in_sync {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $::sync_prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend plain_flops $inst
  }
}
set loose 0
foreach inst $plain_flops {
  incr loose [expr {![in_sync $inst]}]
}
set synced 0
foreach inst $scan_flops {
  incr synced [in_sync $inst]
}
result [expr {$loose == 0 && $synced == 0}] scan_cover \
  "[llength $scan_flops] scan flops, $loose other flops outside synchronizers, $synced synchronizer flops on chains"

set enable [$block findBTerm scan_enable]
set unset 0
foreach inst $scan_flops {
  if {$enable eq "NULL" || [driver_root [$inst findITerm SE]] ne "scan_enable"} {
    incr unset
  }
}
result [expr {$unset == 0}] scan_enable "$unset SE pins not driven from scan_enable"

# the next scan input and scan output port on a net, through the buffers and inverters that repair added
proc chain_step {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict lappend found ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          dict lappend found flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_nets [$out getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set chains 0
set chained 0
set bad_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set domains {}
  set ends {}
  set forks 0
  for {set step 0} {$step <= 2 * $scan_chain_limit} {incr step} {
    set found [chain_step $net]
    set ends [expr {[dict exists $found ports] ? [dict get $found ports] : {}}]
    if {![dict exists $found flops]} break
    set flops [dict get $found flops]
    if {[llength $flops] > 1} {
      incr forks
    }
    set next [lindex $flops 0]
    incr length
    dict set domains [driver_root [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  incr chained $length
  if {"scan_out\[$index\]" ni $ends || $length == 0 || $length > $scan_chain_limit || [dict size $domains] != 1 || $forks} {
    lappend bad_chains "scan_in\[$index\]: $length flops, domains [dict keys $domains], $forks forks, ends at '$ends'"
  }
}
result [expr {$chains == $scan_chains && [llength $bad_chains] == 0 && $chained == [llength $scan_flops]}] scan_chains \
  "$chains chains (target $scan_chains) of at most $scan_chain_limit flops in one domain, $chained of [llength $scan_flops] flops on them[expr {[llength $bad_chains] ? "; [lrange $bad_chains 0 3]" : ""}]"

# routing layers: signals to M6 in the flow's settings and the database, supply pins on M6 straps
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set settings {}
foreach variable {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {![info exists ::env($variable)]} {
    lappend settings "$variable unset"
  } elseif {[[$tech findLayer [lindex [split $::env($variable) -] end]] getRoutingLevel] > $top_level} {
    lappend settings "$variable $::env($variable)"
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend settings "the database's top routing layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}
foreach layer [dict keys $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend settings "a port on $layer"
  }
}
result [expr {[llength $settings] == 0}] signal_layers "signals up to $top_layer[expr {[llength $settings] ? ": [lrange $settings 0 5]" : ""}]"

set supply {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply "$name has no pin"
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict keys $layers] ne [list $supply_pin_layer]} {
    lappend supply "$name pins on [dict keys $layers]"
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend supply "$name wire on [$layer getName]"
        break
      }
    }
  }
}
result [expr {[llength $supply] == 0}] supply_pins "supply pins on $supply_pin_layer straps only[expr {[llength $supply] ? ": [lsort -unique $supply]" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

# port stage clock leaves
# The enqueue readies are captured, and the copies launched, by the same read pointer copies,
# count and valid register in each port stage, against budgets that count from the mean clock
# arrival. A leaf that clocks them early gives the ready its setup miss and the copies spare
# setup, and the copies of one port were spread over 34 ps at the global-route stage of
# commit 5a26fa9. Each such leaf therefore gets delay buffers in front of it until the worst
# setup slack of the paths that end at its registers and of those that start there are
# about equal, but no further than the hold slack at its registers allows at the fast corner,
# where a hold repair would take the gain back on the ready path.
proc port_leaf_slack {delay pins} {
  sta::redirect_string_begin
  if {$delay eq "max_to"} {
    report_checks -path_delay max -to $pins -format end
  } elseif {$delay eq "max_from"} {
    report_checks -path_delay max -from $pins -format end
  } else {
    report_checks -path_delay min -to $pins -format end
  }
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+) +\((MET|VIOLATED)\)} $text -> slack]} {
    return ""
  }
  return $slack
}

proc port_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^g_port\\?\[\d\\?\]\.u_port_stage\.(read_select|count|valid)} $name]} continue
    set clock [[$inst findITerm CLK] getNet]
    set driver [[$clock getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    dict set leaves [$driver getName] 1
  }
  return [dict keys $leaves]
}

# ratio of a delay cell's delay at the fast corner to that at the slow one
set port_leaf_ratio 0.6
set port_leaf_master BUFx2_ASAP7_75t_SL
set port_leaf_stage 16.0

proc shift_port_leaves {} {
  global port_leaf_ratio port_leaf_master port_leaf_stage
  set block [ord::get_db_block]
  set shifted 0
  set stages 0
  check_placement
  foreach leaf [port_leaves] {
    set inst [$block findInst $leaf]
    set sinks {}
    set data {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[$sink findITerm CLK] eq "NULL"} continue
      lappend sinks [get_pins [$sink getName]/CLK]
      if {[$sink findITerm D] ne "NULL"} {
        lappend data [get_pins [$sink getName]/D]
      }
    }
    set ends [port_leaf_slack max_to $data]
    set starts [port_leaf_slack max_from $sinks]
    set hold [port_leaf_slack min_to $data]
    if {$ends eq "" || $starts eq "" || $hold eq ""} continue
    set wanted [expr {min(($starts - $ends) / 2.0, $hold / $port_leaf_ratio)}]
    set before [get_property [lindex $sinks 0] arrival_max_rise]
    set added 0.0
    set count 0
    set stage $port_leaf_stage
    while {$wanted - $added > $stage / 2 && $hold - $port_leaf_ratio * ($added + $stage) > 0 && $count < 6} {
      set input [get_pins [$inst getName]/A]
      set net [[$inst findITerm A] getNet]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      set name port_leaf_delay${shifted}_$count
      set box [[$inst findITerm A] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set buffer [insert_buffer -buffer_cell $port_leaf_master -net [get_full_name [get_nets -of_objects $input]] \
        -load_pins $input -location $location -buffer_name $name -net_name ${name}_out]
      set inst_new [$block findInst [get_full_name $buffer]]
      set added [expr {[get_property [lindex $sinks 0] arrival_max_rise] - $before}]
      incr count
      set stage [expr {$added / $count}]
      set inst $inst_new
    }
    if {$count} {
      puts [format "eco: leaf %s, ends %.1f ps, starts %.1f ps, hold %.1f ps, %d delay stages, %.1f ps added" \
        $leaf $ends $starts $hold $count $added]
      incr shifted
      incr stages $count
    }
  }
  puts "eco: $shifted port stage leaves delayed by $stages buffers"
}

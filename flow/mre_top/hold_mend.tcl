# hold misses mended at their endpoints
# After a read_spef the resizer times every net that it changes with wire load models, that is
# with no wire. On the routed top of d8a18b0 the ECO's hold repair then put 141 HB1xp67 on the
# readies' select nets, each driving four to six loads, and they came out of the reroute at
# up to 297 ps of slew and 155 ps of delay: the readies of ports 1, 4 and 5 missed setup by
# 96 to 151 ps (runs/top-closure.rst). Here each endpoint that misses hold at FF gets delay
# cells in front of its own pin instead, placed beside it, so that every other load of the
# net keeps its timing and the new net is a stub whose missing wire the timer does not need.
# An endpoint is left alone where its setup slack at SS cannot pay for the cells.
set hold_mend_master HB1xp67_ASAP7_75t_R

# On the routed top of 5f7e875 the HB1xp67 gave 13.9 ps at FF and 65.8 to 88.4 ps at SS, so
# cells put in by a rule of twice the FF gain left three readies 11 to 14 ps short of setup.
# Where the setup slack is under five times the need, a small SLVT buffer goes in instead, and
# any cell after which the endpoint misses setup at SS comes out again.
set hold_mend_light BUFx2_ASAP7_75t_SL
set hold_mend_ratio 5.0

proc hold_mend_setup {pin} {
  set paths [find_timing_paths -path_delay max -corner SS -to $pin -group_path_count 1]
  if {![llength $paths]} {
    error "hold_mend: no setup path to [get_full_name $pin] at SS"
  }
  get_property [lindex $paths 0] slack
}

# PINS, if given, limits the mending to endpoints on those pins of their cells (SI SE).
proc mend_hold {margin {pins {}}} {
  global hold_mend_master hold_mend_light hold_mend_ratio
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  set cells 0
  set tries 0
  set skipped {}
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -corner FF -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    # the paths are read out before any cell goes in, since an edit frees them
    set work {}
    foreach end $ends {
      lappend work [list [$end pin] [get_property $end slack]]
    }
    set added 0
    foreach item $work {
      lassign $item pin slack
      set name [get_full_name $pin]
      if {[dict exists $skipped $name]} continue
      if {[llength $pins] && [lindex [split $name /] end] ni $pins} {
        if {$round == 0 && $slack < 0} {
          puts [format "hold_mend: %s at %.1f ps is on no pin of %s, left" $name $slack $pins]
        }
        continue
      }
      set setup [hold_mend_setup $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$setup < 10.0 || $iterm eq "" || $iterm eq "NULL"} {
        dict set skipped $name [list $slack $setup]
        continue
      }
      set master [expr {$setup < $hold_mend_ratio * ($margin - $slack) + 10.0 ? $hold_mend_light : $hold_mend_master}]
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set buffer_name hold_end${round}_[incr tries]
      set buffer [get_full_name [insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location $location -buffer_name $buffer_name -net_name ${buffer_name}_out]]
      if {[hold_mend_setup $pin] < 0.0} {
        if {[llength [get_cells -quiet $buffer]] != 1} {
          error "hold_mend: $buffer is not found by name"
        }
        remove_buffers $buffer
        dict set skipped $name [list $slack $setup]
        continue
      }
      incr cells
      incr added
    }
    puts [format "hold_mend: round %d, %d endpoints below %.1f ps at FF, %d delay cells" $round [llength $ends] $margin $added]
    if {$added == 0} break
    incr mended $added
  }
  dict for {name slacks} $skipped {
    puts [format "hold_mend: %s left at %.1f ps hold, %.1f ps setup" $name {*}$slacks]
  }
  puts "hold_mend: $cells delay cells, [dict size $skipped] endpoints left"
}

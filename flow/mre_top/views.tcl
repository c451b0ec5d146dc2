source flow/common.tcl

# Liberty of the top at one corner, with the slices by their own view of that corner
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_ODB)

# The slices in this database must be the slice whose views are read here, or the top's
# view would mix two slices. Their outline and pins are compared with the slice's abstract.
set master [[ord::get_db] findMaster mre_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set placed [format "%.3f x %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set text [read [open $extra_lefs]]
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height
set abstract [format "%.3f x %.3f" $width $height]
set abstract_pins [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {set name}]]
set placed_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
if {$placed ne $abstract || $placed_pins ne $abstract_pins} {
  error "the top's slices ($placed um, [llength $placed_pins] pins) are not the slice of $extra_lefs\
    ($abstract um, [llength $abstract_pins] pins): the top was built on other slice views"
}

read_kit_libs $corner
read_spef $::env(VIEWS_SPEF)

# view constraints
# The clock ports get no driving cell, since write_timing_model would add that
# driver's delay to every arc.
set clock_ports {}
foreach {port period} $::env(VIEWS_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
  set_clock_latency -source 0 [get_clocks $port]
  set_propagated_clock [get_clocks $port]
  lappend clock_ports $port
}
set groups {}
foreach port $clock_ports {
  lappend groups -group [get_clocks $port]
}
set_clock_groups -asynchronous {*}$groups

write_timing_model -library_name mre_top_$corner -cell_name mre_top $::env(VIEWS_OUT)

# setup and hold at the inputs with the sign-off derates
# As for the slice's view, write_timing_model sets the derates aside, so each input's
# setup and hold are timed again with them and written over the view's values. An
# input is timed against both clocks, and its margin is taken against the clock that
# captures it.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach port $clock_ports {
  set_input_delay 0 -clock $port -add_delay $inputs
}

set margins {}
foreach port $inputs {
  foreach edge {rise fall} {
    foreach {check delay} {hold min setup max} {
      set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 4]
      if {[llength $paths] == 0} continue
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {$check eq "hold"} {
          lappend worst [expr {-$slack}]
        } else {
          lappend worst [expr {[get_property [get_property $path endpoint_clock] period] - $slack}]
        }
      }
      dict set margins [get_full_name $port] $check $edge [format %.5f [tcl::mathfunc::max {*}$worst]]
    }
  }
}

source flow/views_checks.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# abstract
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
  exit
}

# Liberty, one corner per session
# With several corners loaded, every view takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    dict set flavours $tag 1
  }
}
foreach tag [dict keys $flavours] {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                 SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $tag $corner]
  }
}

# memories have one typical view, used at every corner
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  }
}
foreach name [dict keys $macros] {
  read_liberty $platform/lib/NLDM/$name.lib
}

source $platform/setRC.tcl
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

# view constraints
# The clock port gets no driving cell: write_timing_model would add that
# driver's delay to every arc.
create_clock -name clk -period $::env(VIEWS_PERIOD) [get_ports clk]
set_clock_latency -source 0 [get_clocks clk]
if {$::env(VIEWS_CLOCK) eq "propagated"} {
  set_propagated_clock [get_clocks clk]
}

write_timing_model -library_name mre_slice_$corner -cell_name mre_slice $::env(VIEWS_OUT)

# setup and hold at the inputs with the sign-off derates
# write_timing_model sets every set_timing_derate aside. The inputs' setup and hold
# are therefore timed again with the derates, from each input bit to the registers
# it reaches, and written over the view's values: a hold value is the negated hold
# slack and a setup value the period less the setup slack. The clock-to-output arcs
# stay plain, because the top derates them as one cell.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells [lmap name [dict keys $macros] {string cat */ $name}]]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set margins {}
foreach port $inputs {
  foreach edge {rise fall} {
    foreach {check delay} {hold min setup max} {
      set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} continue
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set margin [expr {$check eq "hold" ? -$slack : $::env(VIEWS_PERIOD) - $slack}]
      dict set margins [get_full_name $port] $check $edge [format %.5f $margin]
    }
  }
}

source flow/views_checks.tcl

source flow/common.tcl

# global_connect leaves out cells marked do-not-touch, and the clock tree's buffers are held
# so from the tree on: 178 of them had their supply pins on no net, which sign-off's grid and
# drop checks read. The hold is lifted around each call.
rename global_connect global_connect_of_the_tool
proc global_connect {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect_of_the_tool {*}$args
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "finish: supplies connected, with [llength $held] held cells among them"
}

# fill and the judges are the generic stage's; the stream takes in the slices' own layout
if {$::env(FINISH_STEP) ne "stream"} {
  source flow/finish.tcl
} else {

  # The slice's layout is its routed build's final.gds, beside the top's build. Without it
  # the top's GDS would hold empty slices, so the stage stops.
  set slice_gds [file dirname $out_dir]/mre_slice/final.gds
  if {![file exists $slice_gds]} {
    error "no slice layout at $slice_gds: the top's GDS needs the routed slice"
  }

  # a run-time copy of the platform's KLayout technology with absolute LEF paths, as the generic stage makes
  set text [read [open $platform_dir/KLayout/asap7.lyt]]
  set lefs [join [lmap lef [kit_lef_files] {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
  regsub {<lef-files>[^<]*</lef-files>} $text $lefs text
  regsub {<base-path>[^<]*</base-path>} $text "<base-path>$platform_dir/KLayout</base-path>" text
  file mkdir $out_dir/kit
  set tech $out_dir/kit/asap7.lyt
  set file [open $tech w]
  puts -nonewline $file $text
  close $file

  set cells [lmap vt $thresholds {string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
  lappend cells [file normalize $slice_gds]
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*|fakeregfile.*}
  exec klayout -zz -rd design_name=$level -rd in_def=$out_dir/final.def -rd in_files=[join $cells] \
    -rd seal_file= -rd layer_map= -rd tech_file=$tech -rd out_file=$out_dir/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  exec $::env(PYTHON_EXE) scripts/layout_image.py $out_dir/final.def $out_dir/final.png {*}[kit_lef_files] >@ stdout 2>@ stderr
}

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top $::env(LEVEL)
set out_dir $::env(OUT)
set black_boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : {}}]
file mkdir $out_dir/reports

# slow-corner views of the thresholds in SYNTH_VT, RVT first, so that flops, ties and buffers are
# RVT; repair after placement swaps cells to LVT and SLVT only where a path needs it.
# abc drops a Liberty file that holds too few kinds of cell (INVBUF) when it is given several,
# so the combinational cells go to it as one merged run-time copy
set thresholds $::env(SYNTH_VT)
set primary [lindex $thresholds 0]
set merged $out_dir/kit/cells_SS.lib
file mkdir [file dirname $merged]
set cells {}
foreach vt $thresholds {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    set text [exec gzip -dc $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz]
    set first [string first "\n  cell (" $text]
    if {![info exists header]} {
      set header [string range $text 0 $first]
    }
    append cells [string range $text [expr {$first + 1}] [expr {[string last "\}" $text] - 1}]]
  }
}
set file [open $merged w]
puts $file "$header$cells\}"
close $file
set cell_libs [list $merged]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary}_SS_nldm_220123.lib
set suffix [string map {SLVT SL LVT L RVT R} $primary]

# cells that stay out of the netlist: fractional drives, as in the platform, and every
# flop without a scan twin, so that flops map to DFFHQNx1 and the scan script swaps them to SDFHx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros are black boxes; the clock gates of the RTL are kit cells
foreach lib [concat $cell_libs [list $flop_lib]] {
  read_liberty -lib $lib
}
foreach macro {fakeram7_256x34 fakeregfile_64x64} {
  read_liberty -lib $lib_dir/$macro.lib
}
foreach lib [expr {[info exists ::env(EXTRA_SYNTH_LIBS)] ? $::env(EXTRA_SYNTH_LIBS) : {}}] {
  read_liberty -lib $lib
}

set slang_args [list --top $top --keep-hierarchy --no-implicit-memories --ignore-assertions -D SYNTHESIS]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# synchronizer flops stay off the scan chains, so record where every mre_sync instance sits
flatten
set sync_paths {}
foreach path [split [string trim [tee -q -s result.string select -list $top/t:\$scopeinfo]] "\n"] {
  if {$path eq ""} continue
  set cell [string range $path [expr {[string first / $path] + 1}] end]
  set module [rtlil::get_attr -string $top $cell module]
  if {[regexp {^mre_sync(\$|$)} $module]} {
    lappend sync_paths [rtlil::get_attr -string $top $cell hdlname]
  }
}
set sync_file [open $out_dir/sync_instances.txt w]
foreach path [lsort -unique $sync_paths] {
  puts $sync_file [string map {" " .} $path]
}
close $sync_file

# generic synthesis, flat; abc maps once, to cells, below
synth -top $top -flatten -noabc
chformal -remove
delete t:\$print

# flops keep the name of the register they hold, bit by bit, for equivalence
splitnets
yosys rename -wire
opt -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D $::env(SYNTH_DELAY_PS) {*}$abc_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y

# a hardened block's instance keeps no parameters, since OpenSTA cannot link a cell that
# carries them (STA-0171); mre_slice is instantiated with its defaults
foreach module $black_boxes {
  setparam -unset RECIRC_DEPTH t:$module
}

# modules that synthesis keeps apart come out once for each instance, under names that
# carry the instance path: number them
set kept [lsort [split [string trim [tee -q -s result.string select -list A:keep_hierarchy]] "\n"]]
set index 0
foreach module $kept {
  if {$module eq "" || $module eq $top || [string first / $module] >= 0} continue
  regexp {^([a-z_]+)} $module -> base
  yosys rename $module ${base}_$index
  chtype -map $module ${base}_$index $top
  incr index
}

tee -o $out_dir/reports/synth_check.txt check -mapped
set stat_libs [list -liberty $flop_lib]
foreach lib $cell_libs {
  lappend stat_libs -liberty $lib
}
foreach macro {fakeram7_256x34 fakeregfile_64x64} {
  lappend stat_libs -liberty $lib_dir/$macro.lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v

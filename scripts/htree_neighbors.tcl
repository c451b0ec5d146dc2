source flow/common.tcl
source scripts/htree_report.tcl
source scripts/crossbar_cells.tcl

set corner $::env(CORNER)
read_db $::env(NEIGHBOR_DB)
read_kit_libs $corner
setup_kit
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
switch $::env(NEIGHBOR_PARASITICS) {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  default { read_spef $::env(NEIGHBOR_PARASITICS) }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]

proc slice_iterms {slice pattern direction} {
  global block
  set found {}
  foreach iterm [[$block findInst $slice] getITerms] {
    set name [plain [[$iterm getMTerm] getName]]
    if {[string match $pattern $name] && ($direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# worst hold path of a link, with its clock paths and cells, from the path report
proc hold_path {arguments} {
  sta::redirect_string_begin
  report_checks -path_delay min {*}$arguments -format full_clock_expanded -fields {input_pins} -digits 1
  set text [sta::redirect_string_end]
  set section launch
  set launch {}
  set capture {}
  set crpr ""
  set slack ""
  set startpoint ""
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} continue
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)} $line -> delay time pin cell]} {
      lappend $section [list $pin $cell $time]
    }
  }
  if {$slack eq ""} {
    return ""
  }
  set common -1
  while {$common + 1 < min([llength $launch], [llength $capture]) &&
         [lindex $launch $common+1 0] eq [lindex $capture $common+1 0]} {
    incr common
  }
  lassign [lindex $launch $common] common_pin - early
  set late [lindex $capture $common 2]
  set launch_clock ""
  set cells {}
  set started 0
  foreach step $launch {
    lassign $step pin cell time
    set inst [file dirname $pin]
    if {!$started && $inst eq $startpoint} {
      set started 1
      set launch_clock $time
    }
    if {$started && $inst ne $startpoint && $inst ne "." && $inst ni [dict keys $cells]} {
      dict set cells $inst $cell
    }
  }
  set capture_clock [lindex $capture end 2]
  set endpoint [file dirname [lindex $capture end 0]]
  dict unset cells $endpoint
  set holds 0
  dict for {inst cell} $cells {
    if {[string match hold* $inst] || [string match HB* $cell]} {
      incr holds
    }
  }
  dict create slack $slack crpr [expr {$crpr eq "" ? "none" : $crpr}] common_pin $common_pin \
    common_early $early common_late $late launch_clock $launch_clock capture_clock $capture_clock \
    startpoint $startpoint endpoint $endpoint cells [dict size $cells] holds $holds
}

set report $::env(NEIGHBOR_REPORT)
set stream [open $report w]
puts $stream "H-tree and neighbour paths at $corner: [file tail $::env(NEIGHBOR_DB)], parasitics $::env(NEIGHBOR_PARASITICS)"

# taps
puts $stream ""
puts $stream "Taps (rising clock at each slice's clk pin, ps)"
puts $stream ""
puts $stream [format "%-9s %-20s %-16s %8s %8s" slice tap_buffer column_buffer early late]
set lates {}
set earlies {}
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set tap [driver [[$block findInst $slice] findITerm clk]]
  set column [driver [[$tap getInst] findITerm A]]
  puts $stream [format "%-9s %-20s %-16s %8.1f %8.1f" $slice [[$tap getInst] getName] [[$column getInst] getName] $early $late]
  lappend lates $late
  lappend earlies $early
}
set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
puts $stream ""
puts $stream [format "tap spread %.1f ps late (%.1f to %.1f ps), %.1f ps early, limit %.1f ps" $spread \
  [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
  [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}] $tap_spread_limit]

# insertion and skew across the hierarchy, counted as htree_report counts them
lassign [clock_tree_paths [string map [list CORNER $corner] [lindex $extra_libs 0]]] inside_min inside_max
set top_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "mre_slice"} {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_arrivals [lsort -real $top_arrivals]
set first [expr {min([lindex $top_arrivals 0], [tcl::mathfunc::min {*}$lates] + $inside_min)}]
set last [expr {max([lindex $top_arrivals end], [tcl::mathfunc::max {*}$lates] + $inside_max)}]
puts $stream [format "slice clock tree paths %.1f to %.1f ps; top registers %d, %.1f to %.1f ps, median %.1f ps" \
  $inside_min $inside_max [llength $top_arrivals] [lindex $top_arrivals 0] [lindex $top_arrivals end] \
  [lindex $top_arrivals [expr {[llength $top_arrivals] / 2}]]]
puts $stream [format "insertion at most %.1f ps, skew across the hierarchy %.1f ps" $last [expr {$last - $first}]]
puts [format "htree_neighbors_%s: taps %.1f ps apart, insertion %.1f ps, skew %.1f ps" $corner $spread $last [expr {$last - $first}]]

# neighbour links: credits between row neighbours, then each slice and the spine
set links {}
foreach slice $slices {
  set k [lindex [regexp -all -inline {\d+} $slice] end]
  set east u_slice[expr {$k + 2}]
  if {$east in $slices} {
    lappend links credit "$slice > $east" [list -through [slice_pins $slice output credit_e_out*] -to [slice_pins $east input credit_w_in*]]
    lappend links credit "$east > $slice" [list -through [slice_pins $east output credit_w_out*] -to [slice_pins $slice input credit_e_in*]]
  }
}
set spine_registers [all_registers -clock_pins]
set spine_data [all_registers -data_pins]
foreach slice $slices {
  lappend links spine "$slice copy_out > spine" [list -through [slice_pins $slice output copy_out*] -to $spine_data]
  lappend links spine "$slice ctl > spine" [list -through [slice_pins $slice output ctl_*] -to $spine_data]
  lappend links spine "spine > $slice copy_out_credit" [list -from $spine_registers -to [slice_pins $slice input copy_out_credit]]
  lappend links spine "spine > $slice ctl" [list -from $spine_registers -to [slice_pins $slice input ctl_*]]
  lappend links spine "spine > $slice rst_n, desc_in_valid" \
    [list -from $spine_registers -to [concat [slice_pins $slice input rst_n] [slice_pins $slice input desc_in_valid]]]
}

puts $stream ""
puts $stream "CRPR in this session: [expr {[sta::crpr_enabled] ? "enabled" : "disabled"}], mode [sta::crpr_mode]"
puts $stream ""
puts $stream "Worst hold path of each link at $corner (ps): common = last pin shared by launch and capture clock,"
puts $stream "late - early = the two clock arrivals there, crpr = the report's clock reconvergence pessimism line"
puts $stream ""
puts $stream [format "%-38s %8s %7s %-20s %12s %8s %8s %6s  %s" link slack crpr common late-early launch capture holds endpoint]
set worst {}
foreach {group name arguments} $links {
  set path [hold_path $arguments]
  if {$path eq ""} {
    puts $stream [format "%-38s %8s" $name "no path"]
    continue
  }
  dict with path {
    puts $stream [format "%-38s %8.1f %7s %-20s %12.1f %8.1f %8.1f %3d/%-2d  %s%s" $name $slack $crpr $common_pin \
      [expr {$common_late - $common_early}] $launch_clock $capture_clock $holds $cells $endpoint \
      [expr {$slack < 0 ? "  VIOLATED" : ""}]]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack $name $crpr $common_pin]
    }
  }
}
puts $stream ""
puts $stream "holds = hold cells / cells on the worst path between its start and end points"
puts $stream ""
foreach group {credit spine} {
  if {![dict exists $worst $group]} continue
  lassign [dict get $worst $group] slack name crpr common_pin
  set title [expr {$group eq "credit" ? "credit links" : "slice to spine"}]
  puts $stream [format "worst %-15s %7.1f ps (%s), crpr %s ps, common to %s" $title $slack $name $crpr $common_pin]
  puts [format "htree_neighbors_%s: worst hold on %s %.1f ps (%s), crpr %s ps" $corner $title $slack $name $crpr]
}

# hold cells on the neighbour paths, against the crossbar's cell area
slice_rows $block

set cells 0
set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[hold_cell $inst]} {
    lappend holds $inst
  }
}

proc tally {insts} {
  set count 0
  set total 0.0
  set spine 0.0
  foreach inst $insts {
    incr count
    set total [expr {$total + [area $inst]}]
    if {[region $inst] eq "spine"} {
      set spine [expr {$spine + [area $inst]}]
    }
  }
  list $count $total $spine
}

set credit_starts {}
set out_starts {}
set in_starts {}
foreach slice $slices {
  lappend credit_starts {*}[slice_iterms $slice credit_?_out* output]
  lappend out_starts {*}[slice_iterms $slice copy_out* output] {*}[slice_iterms $slice ctl_* output]
  foreach pattern {copy_out_credit ctl_* rst_n desc_in_valid} {
    lappend in_starts {*}[slice_iterms $slice $pattern input]
  }
}
set neighbour_holds {}
set rows {}
foreach {title insts} [list "credit links" [cone $credit_starts forward] \
    "slice outputs to spine" [cone $out_starts forward] "spine to slice inputs" [cone $in_starts backward]] {
  set group_holds {}
  foreach inst $insts {
    if {[hold_cell $inst]} {
      lappend group_holds $inst
      dict set neighbour_holds $inst 1
    }
  }
  lappend rows $title [tally $group_holds]
}
lappend rows "all neighbour paths" [tally [dict keys $neighbour_holds]] "every hold cell of the top" [tally $holds]

puts $stream ""
puts $stream [format "Hold cells (named hold* or HB* cells), top cell area %.1f um2 in %d cells" $cell_area $cells]
puts $stream ""
puts $stream [format "%-28s %7s %10s %10s %12s" paths cells area_um2 in_spine share_of_top]
foreach {title tally} $rows {
  lassign $tally count total spine
  puts $stream [format "%-28s %7d %10.1f %10.1f %11.2f%%" $title $count $total $spine [expr {100 * $total / $cell_area}]]
}

# the crossbar by module
set modules {
  "input buffers (mre_xbar_input)" {^g_input\[\d+\]\.u_input\.}
  "arbiters (mre_arbiter)" {^(g_port\[\d+\]\.u_arbiter\.|pop\[)}
  "port select (mre_port_select)" {^g_port\[\d+\]\.u_select\.}
  "port stages (mre_port_stage)" {^g_port\[\d+\]\.u_port_stage\.}
}
set owner [crossbar_owner $block $modules "port stages (mre_port_stage)"]
set crossbar {}
dict for {inst module} $owner {
  set kind [expr {[hold_cell $inst] ? "hold" : "logic"}]
  dict lappend crossbar "$module $kind" $inst
  dict lappend crossbar "crossbar $kind" $inst
}
puts $stream ""
puts $stream "Crossbar cells (own hold cells apart), by region"
puts $stream ""
puts $stream [format "%-34s %7s %10s %10s %10s %12s" module cells area_um2 spine margin share_of_top]
foreach module [concat [dict keys $modules] crossbar] {
  set insts [expr {[dict exists $crossbar "$module logic"] ? [dict get $crossbar "$module logic"] : {}}]
  set areas {spine 0.0 margin 0.0 other 0.0}
  foreach inst $insts {
    dict set areas [region $inst] [expr {[dict get $areas [region $inst]] + [area $inst]}]
  }
  set total [expr {[dict get $areas spine] + [dict get $areas margin] + [dict get $areas other]}]
  puts $stream [format "%-34s %7d %10.1f %10.1f %10.1f %11.2f%%" $module [llength $insts] $total \
    [dict get $areas spine] [dict get $areas margin] [expr {100 * $total / $cell_area}]]
  if {$module eq "crossbar"} {
    set crossbar_area $total
    set crossbar_spine [dict get $areas spine]
  }
}
lassign [tally [expr {[dict exists $crossbar "crossbar hold"] ? [dict get $crossbar "crossbar hold"] : {}}]] count total spine
puts $stream [format "%-34s %7d %10.1f %10.1f" "hold cells in the crossbar's logic" $count $total $spine]
lassign [lindex $rows end-2] count total spine
puts $stream ""
puts $stream [format "hold cells on the neighbour paths: %.1f um2, %.2f%% of the crossbar's %.1f um2 (%.1f um2 and %.2f%% of %.1f um2 in the spine)" \
  $total [expr {100 * $total / $crossbar_area}] $crossbar_area $spine [expr {100 * $spine / $crossbar_spine}] $crossbar_spine]
puts [format "htree_neighbors_%s: %d hold cells on neighbour paths, %.1f um2, against %.1f um2 of crossbar" $corner $count $total $crossbar_area]
close $stream

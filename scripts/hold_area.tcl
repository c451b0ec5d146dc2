foreach variable {HOLD_DB HOLD_REPORT} {
  if {![info exists ::env($variable)]} {
    error "hold_area: $variable is not set"
  }
}
foreach variable {HOLD_DB HOLD_SLICE_DB} {
  if {[info exists ::env($variable)] && ![file readable $::env($variable)]} {
    error "hold_area: cannot read $variable $::env($variable)"
  }
}

source scripts/crossbar_cells.tcl

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

slice_rows $block
set slices 8

# cells and hold buffers of the top
set cells 0
set cell_area 0.0
set holds {spine {0 0.0} margin {0 0.0} other {0 0.0}}
set nested 0
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  incr cells
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[hold_cell $inst]} {
    lassign [dict get $holds [region $inst]] count total
    dict set holds [region $inst] [list [incr count] [expr {$total + [area $inst]}]]
    incr nested [string match */* [$inst getName]]
  }
}
set hold_count 0
set hold_area 0.0
dict for {where tally} $holds {
  incr hold_count [lindex $tally 0]
  set hold_area [expr {$hold_area + [lindex $tally 1]}]
}

# the crossbar by module, as the H-tree neighbour report counts it
set groups {
  "input buffers (mre_xbar_input)" {^g_input\[\d+\]\.u_input\.}
  "arbiters (mre_arbiter)" {^(g_port\[\d+\]\.u_arbiter\.|pop\[)}
  "port select (mre_port_select)" {^g_port\[\d+\]\.u_select\.}
  "port stages (mre_port_stage)" {^g_port\[\d+\]\.u_port_stage\.}
}
set owner [crossbar_owner $block $groups "port stages (mre_port_stage)"]

array set crossbar {}
foreach group [concat [dict keys $groups] crossbar] {
  foreach key {cells total spine margin other} {
    set crossbar($group,$key) 0
  }
}
set crossbar_holds 0
set crossbar_hold_area 0.0
dict for {inst group} $owner {
  if {![standard_cell $inst]} continue
  if {[hold_cell $inst]} {
    incr crossbar_holds
    set crossbar_hold_area [expr {$crossbar_hold_area + [area $inst]}]
    continue
  }
  foreach key [list $group crossbar] {
    incr crossbar($key,cells)
    set crossbar($key,total) [expr {$crossbar($key,total) + [area $inst]}]
    set crossbar($key,[region $inst]) [expr {$crossbar($key,[region $inst]) + [area $inst]}]
  }
}
set crossbar_area $crossbar(crossbar,total)
set crossbar_spine $crossbar(crossbar,spine)

# the slice, from its own database
if {[info exists ::env(HOLD_SLICE_DB)]} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $::env(HOLD_SLICE_DB)
  set slice_block [[$slice_db getChip] getBlock]
  if {[$slice_block getName] ne "mre_slice"} {
    error "hold_area: $::env(HOLD_SLICE_DB) holds [$slice_block getName], not mre_slice"
  }
  set slice_cells 0
  set slice_area 0.0
  set slice_holds 0
  set slice_hold_area 0.0
  foreach inst [$slice_block getInsts] {
    if {![standard_cell $inst]} continue
    incr slice_cells
    set slice_area [expr {$slice_area + [area $inst]}]
    if {[hold_cell $inst]} {
      incr slice_holds
      set slice_hold_area [expr {$slice_hold_area + [area $inst]}]
    }
  }
}

# report
set stream [open $::env(HOLD_REPORT) w]
puts $stream "Hold buffers of [file tail $::env(HOLD_DB)] (cells named hold* or of an HB* master, taps and fill left out)"
puts $stream [format "spine y %.2f to %.2f um, south margin below y %.2f um" \
  [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}] [expr {$south_bottom / double($dbu)}]]
puts $stream ""
puts $stream [format "%-14s %8s %10s %12s" region buffers area_um2 share_of_top]
foreach {where title} {spine spine margin "south margin" other elsewhere} {
  lassign [dict get $holds $where] count total
  puts $stream [format "%-14s %8d %10.1f %11.2f%%" $title $count $total [expr {100 * $total / $cell_area}]]
}
puts $stream [format "%-14s %8d %10.1f %11.2f%%" top $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $stream [format "top cell area %.1f um2 in %d cells; %d of the hold buffers are inside kept modules (name .../hold*)" \
  $cell_area $cells $nested]

puts $stream ""
puts $stream "Crossbar: the named cells of g_input\[K\].u_input, g_port\[P\].u_arbiter, g_port\[P\].u_select,"
puts $stream "g_port\[P\].u_port_stage and the pop registers, with their fan-in logic, hold buffers apart"
puts $stream ""
puts $stream [format "%-38s %7s %10s %10s %10s" group cells area_um2 spine margin]
foreach group [concat [dict keys $groups] crossbar] {
  puts $stream [format "%-38s %7d %10.1f %10.1f %10.1f" $group $crossbar($group,cells) $crossbar($group,total) \
    $crossbar($group,spine) $crossbar($group,margin)]
}
puts $stream [format "hold buffers inside the crossbar's logic: %d, %.1f um2" $crossbar_holds $crossbar_hold_area]
set spine_hold [lindex [dict get $holds spine] 1]
puts $stream [format "hold buffers %.1f um2, %.2f%% of the crossbar's %.1f um2; in the spine %.1f um2, %.2f%% of its %.1f um2" \
  $hold_area [expr {100 * $hold_area / $crossbar_area}] $crossbar_area \
  $spine_hold [expr {100 * $spine_hold / $crossbar_spine}] $crossbar_spine]

# the specification's limit is on both levels; without the slice's database it is held
# against the top alone
set limit 8.0
puts $stream ""
if {[info exists slice_db]} {
  puts $stream [format "slice [file tail $::env(HOLD_SLICE_DB)]: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 in %d cells" \
    $slice_holds $slice_hold_area [expr {100 * $slice_hold_area / $slice_area}] $slice_area $slice_cells]
  set part [expr {$hold_area + $slices * $slice_hold_area}]
  set whole [expr {$cell_area + $slices * $slice_area}]
  set scope "both levels (top and $slices slices)"
} else {
  set part $hold_area
  set whole $cell_area
  set scope "the top alone (no slice database)"
}
set share [expr {100 * $part / $whole}]
puts $stream [format "hold buffers over %s: %.1f of %.1f um2, %.2f%% (limit under %g%%)" $scope $part $whole $share $limit]

set failure ""
if {$hold_count == 0} {
  set failure "[file tail $::env(HOLD_DB)] has no hold buffer, so it comes before hold repair or the repair's names changed"
} elseif {[info exists slice_db] && $slice_holds == 0} {
  set failure "[file tail $::env(HOLD_SLICE_DB)] has no hold buffer, so it comes before hold repair or the repair's names changed"
} elseif {$share >= $limit} {
  set failure [format "hold buffers are %.2f%% of the cell area over %s, at or above %g%%" $share $scope $limit]
}
puts $stream [expr {$failure eq "" ? "hold_area: met" : "FAIL hold_area: $failure"}]
close $stream
puts [format "hold_area: %d hold buffers in the top (%.1f um2, %.1f in the spine), %.2f%% of the crossbar; %.2f%% over %s" \
  $hold_count $hold_area $spine_hold [expr {100 * $hold_area / $crossbar_area}] $share $scope]
if {$failure ne ""} {
  error "hold_area: $failure"
}

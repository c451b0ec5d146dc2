read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells without taps and fillers; hold buffers are the repair's hold* instances, inside kept
# modules too (g_port[4].u_port_stage.u_ready_select/hold52789), and the HB cells,
# which only hold repair may use
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set blocks 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr blocks [expr {[$master getName] eq "mre_slice"}]
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]] || [string match HB* [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set stream [open $::env(CELLS_OUT) w]
foreach key {cells cell_area hold_cells hold_area slvt_cells blocks macro_area outline} {
  puts $stream "$key [set $key]"
}
close $stream
puts "[file tail $::env(CELLS_DB)]: $cells cells, $cell_area um2, $hold_cells hold buffers, $slvt_cells SLVT, $blocks slices"

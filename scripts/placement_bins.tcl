# Cell area and pins per 10 x 10 um bin of a placed database (standard cells only, taps and
# fill left out): the counts of bins over 50% cells and over 12 pins per um2, and the eight
# bins with the most pins. PLACEMENT_BINS_DB=build/mre_top/placed.odb openroad -exit scripts/placement_bins.tcl
read_db $::env(PLACEMENT_BINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 10.0
array set area {}; array set pins {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [string match TAPCELL* [$m getName]] || [string match FILL* [$m getName]]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2.0/$dbu}]; set cy [expr {([$b yMin]+[$b yMax])/2.0/$dbu}]
  set k "[expr {int($cx/$bin)}],[expr {int($cy/$bin)}]"
  if {![info exists area($k)]} {set area($k) 0.0; set pins($k) 0}
  set area($k) [expr {$area($k) + [$m getWidth]*[$m getHeight]/double($dbu*$dbu)}]
  incr pins($k) [llength [$inst getITerms]]
}
set rows {}
foreach k [array names area] { lappend rows [list $k [expr {$area($k)/($bin*$bin)}] [expr {$pins($k)/($bin*$bin)}]] }
set n50 0; set n40 0; set p12 0; set p10 0
foreach r $rows { lassign $r k a p; if {$a>0.5} {incr n50}; if {$a>0.4} {incr n40}; if {$p>12} {incr p12}; if {$p>10} {incr p10} }
puts "bins over 50%: $n50, over 40%: $n40; over 12 pins/um2: $p12, over 10: $p10"
foreach r [lrange [lsort -real -decreasing -index 2 $rows] 0 7] { lassign $r k a p; puts [format "bin %s (x%d y%d um): %.1f%% cells, %.1f pins/um2" $k [expr {int([lindex [split $k ,] 0]*$bin)}] [expr {int([lindex [split $k ,] 1]*$bin)}] [expr {100*$a}] $p] }

# The global router of this OpenROAD build gives a block-class master no capacity on any
# routing layer over its outline, its obstructions' top layer or not: over the slices, whose
# abstract obstructs M1 to M6 only, it counted no M7 track (1,261,768 M7 resources on the
# placed top against 3,052,744 without the slices), so the enqueue buses could not cross the
# south row on M7 as the plan has them. The detailed router reads the abstract's layers as
# they are. Each global-route call of the top's stages therefore sees the slice master as a
# core-class master, whose obstructions and pins the router applies layer by layer, and the
# master is a block again as soon as the call returns, so that placement, detailed routing
# and the written databases see it as it is.

set routable_block_masters {mre_slice}

# The top's first global route stops after 8 congestion iterations and keeps its routes
# with what overflow is left, for the detailed router to settle: each iteration took 60 to
# 150 s on the placed top, and the 100 of the shared stage would take hours.
set top_congestion_iterations 8

# A wire on M7 over a slice can leave it sideways only on M6, which the slice obstructs. The
# global route put 45 such turns in the gcells just inside the slices' west and east edges,
# kept as overflow, and the detailed route of d8a18b0 ended with 13 M6 shorts there
# (runs/top-closure.rst). Each call keeps M7 off a 1.2 um strip (two gcells) inside those
# edges, and removes the strips when it returns, so detailed routing keeps the tracks.
set slice_edge_strip 1.2

rename global_route global_route_of_the_tool
proc global_route {args} {
  set masters {}
  foreach name $::routable_block_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
      error "routable_blocks: $name is no block-class master"
    }
    lappend masters $master
  }
  foreach master $masters {
    $master setType CORE
  }
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set strip [expr {round($::slice_edge_strip * [$block getDbUnitsPerMicron])}]
  set edge_blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::routable_block_masters} continue
    set box [$inst getBBox]
    lappend edge_blockages \
      [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]] \
      [odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]
  }
  set index [lsearch -exact $args -congestion_iterations]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::top_congestion_iterations
    lappend args -allow_congestion
  }
  # the incremental routes after each repair keep their overflow too (GRT-0232 stopped the
  # first stage there)
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  try {
    global_route_of_the_tool {*}$args
  } finally {
    foreach blockage $edge_blockages {
      odb::dbObstruction_destroy $blockage
    }
    foreach master $masters {
      $master setType BLOCK
    }
  }
}

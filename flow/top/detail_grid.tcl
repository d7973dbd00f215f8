# ------------------------------------------------------------------
# detail_grid.tcl: lighter worker grid for detailed routing
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Tracks above the routing layers
# The detailed router builds each worker's grid from the tracks of every
# layer. Nothing routes above MAX_ROUTING_LAYER, and on mini's top the
# tracks of M8, M9 and Pad made a third of each grid.
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach grid [$block getTrackGrids] {
  if { [[$grid getTechLayer] getRoutingLevel] > $top_level } {
    odb::dbTrackGrid_destroy $grid
  }
}

# Coarser gcells
# A worker is 7 gcells square plus 2 um of margin on each side, so at the
# 0.57 um gcells of global routing most of its grid is margin. Doubling
# the gcell halves that share, and the guides widen to the new gcells.
set gcells [$block getGCellGrid]
lassign [$gcells getGridPatternX 0] origin count step
set step [expr { 2 * $step }]
set die [$block getDieArea]
$gcells resetGrid
$gcells addGridPatternX 0 [expr { [$die xMax] / $step }] $step
$gcells addGridPatternY 0 [expr { [$die yMax] / $step }] $step

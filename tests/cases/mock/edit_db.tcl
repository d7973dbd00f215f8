# ------------------------------------------------------------------
# edit_db.tcl: damages a copy of a mock database for a check
# ------------------------------------------------------------------
# MOCK_EDIT holds one edit: move INST DX DY, rotate INST ORIENT,
# dont_touch NET, unroute NET, detour NET or no_rule NET.

read_db $::env(MOCK_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edit $::env(MOCK_EDIT)
set target [lindex $edit 1]

switch -- [lindex $edit 0] {
  move {
    set inst [$block findInst $target]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round([lindex $edit 2] * $dbu)}] \
                      [expr {$y + round([lindex $edit 3] * $dbu)}]
    $inst setPlacementStatus $status
  }
  rotate {
    set inst [$block findInst $target]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [lindex $edit 2]
    $inst setPlacementStatus $status
  }
  dont_touch {
    [$block findNet $target] setDoNotTouch 1
  }
  unroute {
    odb::dbWire_destroy [[$block findNet $target] getWire]
  }
  no_rule {
    [$block findNet $target] setNonDefaultRule NULL
  }
  detour {
    # Replaces the route with a vertical run of 50 um and a jog on M6,
    # as a router that left the corridor would.
    set net [$block findNet $target]
    set box [$net getTermBBox]
    set x [$box xMin]
    set y [$box yMin]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tech [ord::get_db_tech]
    $encoder newPath [$tech findLayer M5] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 50 * $dbu}]
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint $x [expr {$y + 50 * $dbu}]
    $encoder addPoint [expr {$x + 5 * $dbu}] [expr {$y + 50 * $dbu}]
    $encoder end
  }
  default {
    error "unknown edit $edit"
  }
}

write_db $::env(MOCK_OUT)

# ------------------------------------------------------------------
# macros.tcl: SRAM columns at the left core edge
# ------------------------------------------------------------------

# The SRAMs stand in columns from the lower left corner of the core.
# They are mirrored (MY) so that their pins, which are all on one
# edge, face the logic, and they are fixed before the macro placer runs.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]

# The SRAM pins are on M4, so a macro's y must keep them on the M4
# tracks as well as on a row boundary
proc gcd { a b } {
  return [expr { $b == 0 ? $a : [gcd $b [expr { $a % $b }]] }]
}
set row_height [$site getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set step_y [expr { $row_height * $m4_pitch / [gcd $row_height $m4_pitch] }]
set gap   [expr { int(2 * [lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]

set macros [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } [find_macros]]
set x [$core xMin]
set y [$core yMin]
set column_width 0
foreach inst $macros {
  set master [$inst getMaster]
  set snapped_y [expr { (($y + $step_y - 1) / $step_y) * $step_y }]
  if { $snapped_y + [$master getHeight] > [$core yMax] } {
    set x [expr { $x + $column_width + $gap }]
    set snapped_y [expr { (([$core yMin] + $step_y - 1) / $step_y) * $step_y }]
    set column_width 0
  }
  set snapped_x [expr { [$core xMin] + (($x - [$core xMin] + $step_x - 1) / $step_x) * $step_x }]
  $inst setOrient MY
  $inst setLocation $snapped_x $snapped_y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at [expr { double($snapped_x) / $dbu }] [expr { double($snapped_y) / $dbu }] MY"
  set y [expr { $snapped_y + [$master getHeight] + $gap }]
  set column_width [expr { max($column_width, [$master getWidth]) }]
}

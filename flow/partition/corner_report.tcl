# ------------------------------------------------------------------
# corner_report.tcl: slack at each corner, cell counts and area
# ------------------------------------------------------------------

# The stock report reads the SPEF once, which leaves the fast corner's
# hold a few ps off a single-corner session. Read it for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create total 0 standard 0 physical 0 macro 0]
set areas [dict create standard 0.0 physical 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [is_physical_only_master $master] } {
    set kind physical
  } else {
    set kind standard
  }
  dict incr counts total
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + \
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { ([dict get $areas standard] + [dict get $areas macro]) / $core_area }]

# ------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------
proc ps { seconds } {
  return [format %.2f [expr { $seconds * 1e12 }]]
}

set json_corners {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set figures [list \
    setup_wns_ps [ps [sta::worst_slack_scene $scene max]] \
    setup_tns_ps [ps [sta::total_negative_slack_scene_cmd $scene max]] \
    hold_wns_ps  [ps [sta::worst_slack_scene $scene min]] \
    hold_tns_ps  [ps [sta::total_negative_slack_scene_cmd $scene min]]]
  set fields {}
  foreach {key value} $figures {
    lappend fields "\"$key\": $value"
  }
  lappend json_corners "\"$corner\": {[join $fields {, }]}"
  puts "Corner $corner: $figures"
  report_clock_skew -setup -scenes $corner > $::env(REPORTS_DIR)/6_skew_$corner.rpt
}

set stream [open $::env(REPORTS_DIR)/6_corners.json w]
puts $stream "{"
puts $stream "  \"design\": \"$::env(DESIGN_NAME)\","
puts $stream "  \"cells\": {\"total\": [dict get $counts total], \"standard\": [dict get $counts standard],\
  \"physical\": [dict get $counts physical], \"macro\": [dict get $counts macro],\
  \"registers\": [llength [all_registers]]},"
puts $stream "  \"area_um2\": {\"standard\": [format %.2f [dict get $areas standard]],\
  \"macro\": [format %.2f [dict get $areas macro]], \"core\": [format %.2f $core_area]},"
puts $stream "  \"utilization\": [format %.4f $utilization],"
puts $stream "  \"corners\": {[join $json_corners {, }]}"
puts $stream "}"
close $stream

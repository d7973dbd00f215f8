# ------------------------------------------------------------------
# final_corners.tcl: parasitics per corner and the corner report
# ------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/timing_report.tcl

# The stock report reads the SPEF once for every corner, which leaves
# fast-corner hold a few ps off. ASAP7 has one extraction rule set, so
# both corner files hold the same parasitics, each read for its corner.
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  file copy -force $::env(RESULTS_DIR)/6_final.spef $spef
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
set lines [list "mode func"]
foreach corner $::env(CORNERS) {
  lappend lines {*}[top_timing_figures $corner]
}
lappend lines {*}[top_cell_figures]
top_write_lines $::env(REPORTS_DIR)/6_top_func.fig $lines

set text {}
foreach corner $::env(CORNERS) {
  lappend text "Worst inter-partition setup paths at $corner" {*}[top_worst_paths $corner max 10] ""
  lappend text "Worst inter-partition hold paths at $corner" {*}[top_worst_paths $corner min 10] ""
}
top_write_lines $::env(REPORTS_DIR)/6_top_func.rpt [concat $lines {""} $text]
utl::info FLW 903 "Corner report written to $::env(REPORTS_DIR)/6_top_func.rpt."

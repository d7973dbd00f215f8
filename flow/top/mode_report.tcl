# ------------------------------------------------------------------
# mode_report.tcl: one mode at one corner on the final layout
# ------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/timing_report.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)

# One corner a session, so that the generated clock's latency is not
# mixed between corners.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(TOP_SDC_[string toupper $mode])
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
set_propagated_clock [all_clocks]

set lines [list "mode $mode" "corner $corner"]
lappend lines {*}[top_timing_figures $corner]
lappend lines {*}[top_clock_figures $corner]
top_write_lines $::env(REPORTS_DIR)/7_${mode}_${corner}.fig $lines

set text [concat $lines {""} \
  [list "Worst inter-partition setup paths"] [top_worst_paths $corner max 10] {""} \
  [list "Worst inter-partition hold paths"] [top_worst_paths $corner min 10]]
top_write_lines $::env(REPORTS_DIR)/7_${mode}_${corner}.rpt $text

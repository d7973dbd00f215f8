# ------------------------------------------------------------------
# stock_cts.tcl: builds the mock's clock trees with the stock builder
# ------------------------------------------------------------------

source $::env(EGERIA_TCL)/common.tcl
set config [egeria::util::read_config $::env(EGERIA_CONFIG)]
egeria::util::load_design $config [egeria::util::corner_by_role $config slow]
read_sdc [lindex [dict values [dict get $config design sdc]] 0]
egeria::util::set_wire_values $config

clock_tree_synthesis -buf_list [lindex [dict get $config trunk buffers] end] \
  -root_buf [lindex [dict get $config trunk buffers] 0]
detailed_placement
write_db $::env(MOCK_OUT)

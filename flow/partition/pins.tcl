# ------------------------------------------------------------------
# pins.tcl: partition pin grouping before pin placement
# ------------------------------------------------------------------

# The divider sits at the clk_ctrl pin, so its output pin goes beside it
set block [ord::get_db_block]
if { [$block findBTerm clk_div_o] != "NULL" } {
  set_io_pin_constraint -group -order -pin_names {clk_ctrl clk_div_o}
}

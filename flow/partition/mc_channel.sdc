# ------------------------------------------------------------------
# mc_channel.sdc: channel clocks and port budgets, in ps
# ------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the
# tree is built (at_mean_arrival adds the -reference_pin then).
source /opt/signoff/sdc.tcl

set ctrl_period 1000
set div_period  2000
set outside     0.4

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]
create_clock -name clk_div  -period $div_period  [get_ports clk_div]

# clk_div is clk_ctrl divided by two in the front end, and reaches the
# clk_div pin a lag after clk_ctrl reaches clk_ctrl. The lag window has
# its own range at each corner (CLK_DIV_LAG_WINDOW: slow minimum and
# maximum, fast minimum and maximum). One SDC serves both corners, so
# the window is written as one source latency on clk_div and an
# uncertainty for each check between the two clocks, so that each check
# sees the lag of the corner at which it binds: setup the slow window,
# hold the fast window.
#   clk_ctrl to clk_div setup: lag = latency - uncertainty = slow minimum
#   clk_div to clk_ctrl setup: lag = latency + uncertainty = slow maximum
#   clk_ctrl to clk_div hold:  lag = latency + uncertainty = fast maximum
#   clk_div to clk_ctrl hold:  lag = latency - uncertainty = fast minimum
# The latency is the fast maximum. Where the slow minimum lies above it,
# the first check uses the fast maximum, which is the harder case. Setup
# at the fast corner and hold at the slow corner are then checked with
# the other corner's lag; the channel's record times both at their own
# window, one corner a session. Early and late source latency would
# also split clk_div from itself at the DRAM ports, whose budgets count
# from a clk_div register. Paths between the two clocks are timed as
# ordinary paths.
if { ![info exists ::env(CLK_DIV_LAG_WINDOW)] || [llength $::env(CLK_DIV_LAG_WINDOW)] != 4 } {
  error "mc_channel.sdc: CLK_DIV_LAG_WINDOW must give four numbers"
}
lassign $::env(CLK_DIV_LAG_WINDOW) slow_min slow_max fast_min fast_max
if { $slow_min > $slow_max || $fast_min > $fast_max } {
  error "mc_channel.sdc: CLK_DIV_LAG_WINDOW minimum above maximum"
}
set lag_latency $fast_max
set_clock_latency -source $lag_latency [get_clocks clk_div]
set_clock_uncertainty -setup [expr { max(0, $lag_latency - $slow_min) }] \
  -from [get_clocks clk_ctrl] -to [get_clocks clk_div]
set_clock_uncertainty -setup [expr { max(0, $slow_max - $lag_latency) }] \
  -from [get_clocks clk_div] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0 -from [get_clocks clk_ctrl] -to [get_clocks clk_div]
set_clock_uncertainty -hold [expr { $lag_latency - $fast_min }] \
  -from [get_clocks clk_div] -to [get_clocks clk_ctrl]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Front end and ECC ports, clk_ctrl
# ------------------------------------------------------------------
# The logic outside each port takes 40% of the period
set ctrl_inputs [get_ports {
  cmd_valid cmd_write cmd_bank* cmd_row* cmd_col* cmd_tag*
  wr_valid wr_code* rd_ready
}]
set ctrl_outputs [get_ports {
  cmd_ready wr_ready rd_valid rd_code* rd_tag* rd_addr* rd_abort
}]
set ctrl_clock [at_mean_arrival clk_ctrl]
set_input_delay  {*}$ctrl_clock -max [expr { $outside * $ctrl_period }] $ctrl_inputs
set_input_delay  {*}$ctrl_clock -min 0                                  $ctrl_inputs
set_output_delay {*}$ctrl_clock -max [expr { $outside * $ctrl_period }] $ctrl_outputs
set_output_delay {*}$ctrl_clock -min 0                                  $ctrl_outputs

# ------------------------------------------------------------------
# DRAM port, clk_div
# ------------------------------------------------------------------
set dram_inputs  [get_ports {dram_dq_in*}]
set dram_outputs [get_ports {dram_cmd* dram_bank* dram_addr* dram_dq_out* dram_dq_oe}]
set div_clock [at_mean_arrival clk_div]
set_input_delay  {*}$div_clock -max [expr { $outside * $div_period }] $dram_inputs
set_input_delay  {*}$div_clock -min 0                                 $dram_inputs
set_output_delay {*}$div_clock -max [expr { $outside * $div_period }] $dram_outputs
set_output_delay {*}$div_clock -min 0                                 $dram_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a
# two-stage synchronizer in every domain that it reaches, so its paths
# keep a delay bound of half the controller period and no hold check.
set resets [get_ports {rst_ctrl_n rst_div_n por_n}]
set_input_delay 0 -clock clk_ctrl $resets
set_max_delay [expr { 0.5 * $ctrl_period }] -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

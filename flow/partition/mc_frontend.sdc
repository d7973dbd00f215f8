# ------------------------------------------------------------------
# mc_frontend.sdc: front end clocks, crossings and port budgets, in ps
# ------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the
# tree is built (at_mean_arrival adds the -reference_pin then).
source /opt/signoff/sdc.tcl

set ctrl_period 1000
set host_period 1250
set outside     0.4

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]
create_clock -name clk_host -period $host_period [get_ports clk_host]

# clk_div is defined on the buffer after the divider register, because
# a generated clock on the register's own output stops the tree builder
create_generated_clock -name clk_div -source [get_ports clk_ctrl] -divide_by 2 \
  [get_pins u_clk_div_buf/Y]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Crossings between clk_host and clk_ctrl
# ------------------------------------------------------------------
# clk_host has no phase relation to clk_ctrl, and every path between
# them runs through the Gray-pointer FIFOs. Instead of a clock group,
# each path is bounded by the period of its launching clock, without
# clock latency and without a hold check. The bound keeps the bits of a
# pointer within one source period of each other at the first
# synchronizer stage, and lets a slot settle at its readers before the
# pointer that announces it has crossed. clk_div stays synchronous to
# clk_ctrl and is counted with it.
set host_clocks [get_clocks clk_host]
set ctrl_clocks [get_clocks {clk_ctrl clk_div}]
set_max_delay $host_period -ignore_clock_latency -from $host_clocks -to $ctrl_clocks
set_max_delay $ctrl_period -ignore_clock_latency -from $ctrl_clocks -to $host_clocks
set_false_path -hold -from $host_clocks -to $ctrl_clocks
set_false_path -hold -from $ctrl_clocks -to $host_clocks

# ------------------------------------------------------------------
# Host port, clk_host
# ------------------------------------------------------------------
# The logic outside each port takes 40% of the period
set host_inputs [get_ports {
  host_req_valid host_req_op* host_req_addr* host_req_data* host_req_tag*
  host_rsp_ready
}]
set host_outputs [get_ports {
  host_req_ready host_rsp_valid host_rsp_data* host_rsp_tag* host_rsp_status*
}]
set host_clock [at_mean_arrival clk_host]
set_input_delay  {*}$host_clock -max [expr { $outside * $host_period }] $host_inputs
set_input_delay  {*}$host_clock -min 0                                  $host_inputs
set_output_delay {*}$host_clock -max [expr { $outside * $host_period }] $host_outputs
set_output_delay {*}$host_clock -min 0                                  $host_outputs

# ------------------------------------------------------------------
# Channel and ECC ports, clk_ctrl
# ------------------------------------------------------------------
set ctrl_inputs [get_ports {
  ch_cmd_ready* ecc_wr_ready* ecc_log_ready*
  ecc_rsp_valid* ecc_rsp_data* ecc_rsp_tag* ecc_rsp_status*
}]
set ctrl_outputs [get_ports {
  ch_cmd_valid* ch_cmd_write* ch_cmd_bank* ch_cmd_row* ch_cmd_col* ch_cmd_tag*
  ecc_wr_valid* ecc_wr_data* ecc_log_valid* ecc_log_addr* ecc_log_tag*
  ecc_rsp_ready* div_phase
}]
set ctrl_clock [at_mean_arrival clk_ctrl]
set_input_delay  {*}$ctrl_clock -max [expr { $outside * $ctrl_period }] $ctrl_inputs
set_input_delay  {*}$ctrl_clock -min 0                                  $ctrl_inputs
set_output_delay {*}$ctrl_clock -max [expr { $outside * $ctrl_period }] $ctrl_outputs
set_output_delay {*}$ctrl_clock -min 0                                  $ctrl_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a
# two-stage synchronizer in every domain that it reaches, so its paths
# keep a delay bound of half the controller period and no hold check.
# The resets carry no input delay, because each of them reaches clk_host
# registers as well as clk_ctrl ones, and a launching clock would make
# the paths into the other domain crossings.
set resets [get_ports {rst_host_n rst_ctrl_n por_n}]
set_max_delay [expr { 0.5 * $ctrl_period }] -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

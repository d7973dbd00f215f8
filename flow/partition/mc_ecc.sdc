# ------------------------------------------------------------------
# mc_ecc.sdc: ECC slice clock and port budgets, in ps
# ------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the
# tree is built (at_mean_arrival adds the -reference_pin then).
source /opt/signoff/sdc.tcl

set ctrl_period 1000
set outside     0.4

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Front end and channel ports, clk_ctrl
# ------------------------------------------------------------------
# The logic outside each port takes 40% of the period
set ctrl_inputs [get_ports {
  wr_valid wr_data* code_ready
  rd_valid rd_code* rd_tag* rd_addr* rd_abort
  log_valid log_addr* log_tag* rsp_ready
}]
set ctrl_outputs [get_ports {
  wr_ready code_valid code_data* rd_ready log_ready
  rsp_valid rsp_data* rsp_tag* rsp_status*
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
set resets [get_ports {rst_ctrl_n por_n}]
set_input_delay 0 -clock clk_ctrl $resets
set_max_delay [expr { 0.5 * $ctrl_period }] -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------
# func.sdc: mc_chip functional mode, in ps
# ------------------------------------------------------------------

set ctrl_period 1000
set host_period 1250
set div_period  [expr { 2 * $ctrl_period }]

# Logic outside the chip takes 30% of the period at every pin, which
# leaves 10% of each partition's 40% port budget to the top's wiring.
set outside     0.3

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl_i]
create_clock -name clk_host -period $host_period [get_ports clk_host_i]

# The mux passes clk_ctrl_i while bypass_en is low
set_case_analysis 0 [get_ports bypass_en]

# clk_div leaves the front end at its clk_div_o pin. The partition
# model carries the arc from clk_ctrl, so the generated clock's latency
# follows the front end's divider.
create_generated_clock -name clk_div -source [get_pins u_fe/clk_ctrl] -divide_by 2 \
  [get_pins u_fe/clk_div_o]

# clk_host has no phase relation to clk_ctrl. Every crossing goes
# through the front end's asynchronous FIFOs and synchronizers.
set_clock_groups -asynchronous -group {clk_host} -group {clk_ctrl clk_div}

# ------------------------------------------------------------------
# Uncertainty, derate and port electrical
# ------------------------------------------------------------------
# Source jitter and margin, assumed, the same for every clock
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# Sign-off derate on every cell and net, clock and data
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Every input, clocks included, is driven by a mid-size buffer and
# every output sees an assumed receiver of 5 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partition models carry no transition limit on their pins, so
# without the library's limit here the flow left 300 um nets between
# partitions unbuffered (1.75 ns of slew into a chip9 channel).
set_max_transition 320 [current_design]

# ------------------------------------------------------------------
# Host port, clk_host
# ------------------------------------------------------------------
set host_inputs [get_ports {
  host_req_valid host_req_op[*] host_req_addr[*] host_req_data[*] host_req_tag[*]
  host_rsp_ready
}]
set host_outputs [get_ports {
  host_req_ready host_rsp_valid host_rsp_data[*] host_rsp_tag[*] host_rsp_status[*]
}]
set_input_delay  -clock clk_host -max [expr { $outside * $host_period }] $host_inputs
set_input_delay  -clock clk_host -min 0                                  $host_inputs
set_output_delay -clock clk_host -max [expr { $outside * $host_period }] $host_outputs
set_output_delay -clock clk_host -min 0                                  $host_outputs

# ------------------------------------------------------------------
# Controller pins, clk_ctrl
# ------------------------------------------------------------------
# div_phase tells the DRAM side which clk_ctrl edge clk_div rises on
set ctrl_outputs [get_ports div_phase]
set_output_delay -clock clk_ctrl -max [expr { $outside * $ctrl_period }] $ctrl_outputs
set_output_delay -clock clk_ctrl -min 0                                  $ctrl_outputs

# ------------------------------------------------------------------
# DRAM port, pad clock at half rate
# ------------------------------------------------------------------
# The device sees only the pad clock and acts at the pad edges where
# div_phase is low, which are exactly clk_div's rising edges. Its
# budgets count from the pad edge, so the chip's own clock latency up to
# the channels' registers lies inside every DRAM path.
set dram_inputs  [get_ports {dram_dq_in[*]}]
set dram_outputs [get_ports {dram_cmd[*] dram_bank[*] dram_addr[*] dram_dq_out[*] dram_dq_oe[*]}]
set_input_delay  -clock clk_ctrl -max [expr { $outside * $div_period }] $dram_inputs
set_input_delay  -clock clk_ctrl -min 0                                 $dram_inputs
set_output_delay -clock clk_ctrl -max [expr { $outside * $div_period }] $dram_outputs
set_output_delay -clock clk_ctrl -min 0                                 $dram_outputs

# Transfers take two pad cycles, because the device launches and
# samples only at clk_div edges (testbench assertion in tb_top.sv).
set_multicycle_path 2 -setup -start -from $dram_inputs
set_multicycle_path 1 -hold  -start -from $dram_inputs
set_multicycle_path 2 -setup -end   -to   $dram_outputs
set_multicycle_path 1 -hold  -end   -to   $dram_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a
# synchronizer in every domain that it reaches, so it keeps a bound of
# one controller period from its pin to the first stage and no hold check.
# The resets carry no input delay, because por_n and rst_ctrl_n reach
# clk_host registers in u_fe and rst_host_n clk_ctrl ones, and any
# launching clock would make those paths crossings that the clock groups
# cut.
set resets [get_ports {rst_ctrl_n por_n rst_div_n rst_host_n}]
set_max_delay $ctrl_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

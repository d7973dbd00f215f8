# ------------------------------------------------------------------
# views_constraints.tcl: partition SDC for the view sessions
# ------------------------------------------------------------------

# The constraints carry no driving cell, because write_timing_model
# would count it into every arc of the model. Port budgets are left out
# as well: write_timing_model sets each port's arrival itself, and an
# input delay with a reference pin can never be replaced afterwards.
set ::clock_tree_built 1
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay { args } {}
proc set_output_delay { args } {}
read_sdc $::env(PARTITION_SDC)
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay

# The model holds the partition's own delays. Source latency, such as
# the channel's clk_div window, belongs to the top. A generated clock
# keeps the latency that the timer traces from its master.
set port_clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] && ![get_property $clock is_virtual] } {
    set_clock_latency -source 0 $clock
    lappend port_clocks $clock
    lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_inputs $port
  }
}

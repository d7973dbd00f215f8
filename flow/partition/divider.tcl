# ------------------------------------------------------------------
# divider.tcl: clk_div output stage of the front end
# ------------------------------------------------------------------
# Synthesis puts an inverter after the divider's QN, because the ASAP7
# flip-flops have no Q output, and u_clk_div_buf follows it. Both are
# folded into u_clk_div_buf alone, an inverter or a buffer after the
# parity of the chain, so that clk_div leaves after one clock-to-output
# and one gate ahead of the port buffer. The edit runs here, at the end
# of the floorplan, so that every later step loads the edited netlist
# into a fresh timer.
set block [ord::get_db_block]
set divider_buffer [$block findInst u_clk_div_buf]
if { $divider_buffer != "NULL" } {
  set buffer_name [$divider_buffer getName]
  set inverting [get_property [get_cells $buffer_name] is_inverter]

  # Cells between the register and u_clk_div_buf
  set folded {}
  set driver [[[$divider_buffer findITerm A] getNet] getFirstOutput]
  while { $driver != "NULL" } {
    set inst [$driver getInst]
    set cell [get_cells [$inst getName]]
    if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
      break
    }
    if { [llength [[$driver getNet] getITerms]] != 2 } {
      error "[$inst getName] between the divider and u_clk_div_buf drives other logic"
    }
    if { [get_property $cell is_inverter] } {
      incr inverting
    }
    lappend folded $inst
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if { $driver == "NULL" } {
    error "u_clk_div_buf/A is not driven by a register"
  }
  set register_net [[$driver getNet] getName]

  # Timer commands keep the timer's graph in step with the database
  set kind [expr { $inverting % 2 ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R" }]
  set removed {}
  foreach inst $folded {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend removed [[$iterm getNet] getName]
      }
    }
    delete_instance [$inst getName]
  }
  if { $folded != {} } {
    set buffer_input [lindex $removed 0]
    disconnect_pin $buffer_input $buffer_name/A
    foreach net $removed {
      delete_net $net
    }
    connect_pin $register_net $buffer_name/A
  }
  replace_cell $buffer_name $kind
  puts "Divider output: [llength $folded] cells folded, u_clk_div_buf is $kind after [[$driver getInst] getName] [[$driver getMTerm] getName]"
}

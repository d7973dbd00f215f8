# ------------------------------------------------------------------
# pre_cts.tcl: take SRAM clocks and the divider off the tree
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are detached
# here and hung on register leaves once the tree is built.
set block [ord::get_db_block]
set ::detached_sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { ![get_property $pin is_clock] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    lappend ::detached_sram_clocks [list $iterm [get_name $clocks]]
    $iterm disconnect
  }
}
puts "Detached [llength $::detached_sram_clocks] SRAM clock pins"

# ------------------------------------------------------------------
# Clock divider
# ------------------------------------------------------------------
# The divider register is clocked straight from the clk_ctrl port net,
# ahead of the tree, and placed at the pin, so clk_div leaves with
# little delay. The register is found behind u_clk_div_buf through
# any buffers and inverters.
set ::divider_clock_pin ""
set divider_buffer [$block findInst u_clk_div_buf]
if { $divider_buffer != "NULL" } {
  set clock_net [[$block findBTerm clk_ctrl] getNet]
  set chain [list $divider_buffer]
  set driver [[[$divider_buffer findITerm A] getNet] getFirstOutput]
  while { $driver != "NULL" } {
    set inst [$driver getInst]
    set sta_inst [sta::find_instance [$inst getName]]
    if { ![get_property $sta_inst is_buffer] && ![get_property $sta_inst is_inverter] } {
      break
    }
    lappend chain $inst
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
  set register [$driver getInst]
  set ::divider_clock_pin [$register findITerm CLK]
  if { $::divider_clock_pin == "NULL" || [$::divider_clock_pin getNet] != $clock_net } {
    error "divider [$register getName] is not clocked by the clk_ctrl port net"
  }
  $::divider_clock_pin disconnect
  lappend chain $register

  # repair_clock_inverters, which the flow runs next, clones the
  # inverter that sources clk_div and the tree builder then crashes
  # (signal 11 in checkFanoutPreamble), so the cell is kept untouched
  # until the tree is built
  set_dont_touch [get_cells u_clk_div_buf]

  # A port buffer on clk_div_o drives the top's clk_div trunk, so it is
  # made as strong as a tree buffer
  set port_driver [[[$block findBTerm clk_div_o] getNet] getFirstOutput]
  if { $port_driver != "NULL" && [$port_driver getInst] != $divider_buffer } {
    set port_buffer [$port_driver getInst]
    if { ![get_property [sta::find_instance [$port_buffer getName]] is_buffer] } {
      error "clk_div_o is driven by [$port_buffer getName], not by a buffer"
    }
    $port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    lappend chain $port_buffer
  }

  set pin_box [[lindex [[$block findBTerm clk_ctrl] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set x [expr { max([$core xMin], min([$core xMax] - $margin, [$pin_box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - $margin, [$pin_box yMin])) }]
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  puts "Divider [$register getName] and [expr { [llength $chain] - 1 }] clock cells placed at the clk_ctrl pin"
}

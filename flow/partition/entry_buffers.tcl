# ------------------------------------------------------------------
# entry_buffers.tcl: clock entry buffers, then the usual post-tree steps
# ------------------------------------------------------------------

# Two buffers in series at the clk_ctrl pin, added once the tree is
# built, move every register's latency by their delay and leave the
# tree itself as it was. The ECC slice's second netlist drop carries them.
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set port [$block findBTerm clk_ctrl]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set location [list [expr { [$pin_box xMin] / $units }] [expr { [$pin_box yMin] / $units }]]
# insert_buffer adds a suffix of its own to the names that it is given,
# so the new cell is found through the instance that it returns.
for { set index 0 } { $index < 2 } { incr index } {
  set buffer [insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
                -location $location -buffer_name clk_entry_buf_$index -net_name clk_entry_net_$index]
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getNet] setSigType CLOCK
    }
  }
}
detailed_placement
puts "Added 2 clock entry buffers at the clk_ctrl pin"

source [file join [file dirname [info script]] post_cts.tcl]

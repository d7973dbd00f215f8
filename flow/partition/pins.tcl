# ------------------------------------------------------------------
# pins.tcl: partition pin edges before pin placement
# ------------------------------------------------------------------

# Every partition faces its neighbours in the chip's rows: a channel's
# east edge and an ECC slice's west edge face each other, the ECC
# slice's east edge faces the front end, and the front end serves
# channels 0 and 1 from its west edge and 2 and 3 from its east edge.
# Mirrored copies (MY on the east side) then face inwards too. Without
# this the placer put every channel's command pins on the edge away
# from the front end, and those nets ran about 430 um round it.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set height [expr { double([$die dy]) / $dbu }]

proc pins_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc pin_edge {names region} {
  if { [llength $names] == 0 } { return }
  set_io_pin_constraint -region $region -pin_names $names
}

# Front end bus bits belong to the channel index bit / (width / copies)
proc pins_of_copy {block prefixes copy copies} {
  set names {}
  foreach prefix $prefixes {
    set bits {}
    foreach bterm [$block getBTerms] {
      if { [regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> bit] } {
        lappend bits $bit
      }
    }
    if { [llength $bits] == 0 } { continue }
    set width [expr { [llength $bits] / $copies }]
    foreach bit $bits {
      if { $bit / $width == $copy } { lappend names "${prefix}\[$bit\]" }
    }
  }
  return $names
}

# ------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------
if { [$block findBTerm cmd_valid] != "NULL" } {
  pin_edge [pins_matching $block {cmd_* wr_* rd_*}] right:*
  pin_edge [pins_matching $block {dram_*}] left:*
}

# ------------------------------------------------------------------
# ECC slice
# ------------------------------------------------------------------
if { [$block findBTerm code_valid] != "NULL" } {
  pin_edge [pins_matching $block {code_* rd_*}] left:*
  pin_edge [pins_matching $block {wr_* log_* rsp_*}] right:*
}

# ------------------------------------------------------------------
# Front end
# ------------------------------------------------------------------
# Copies 0 and 2 sit in the north row, 1 and 3 in the south row
if { [$block findBTerm clk_div_o] != "NULL" } {
  set copies [llength [pins_matching $block {ch_cmd_valid*}]]
  set prefixes {
    ch_cmd_valid ch_cmd_ready ch_cmd_write ch_cmd_bank ch_cmd_row ch_cmd_col ch_cmd_tag
    ecc_wr_valid ecc_wr_ready ecc_wr_data ecc_log_valid ecc_log_ready ecc_log_addr
    ecc_log_tag ecc_rsp_valid ecc_rsp_ready ecc_rsp_data ecc_rsp_tag ecc_rsp_status
  }
  set middle [expr { round($height / 2.0) }]
  set top    [expr { floor($height) }]
  for { set copy 0 } { $copy < $copies } { incr copy } {
    set edge [expr { $copy < 2 ? "left" : "right" }]
    set span [expr { $copy % 2 == 0 ? "$middle-$top" : "0-$middle" }]
    pin_edge [pins_of_copy $block $prefixes $copy $copies] $edge:$span
  }
  pin_edge [pins_matching $block {host_*}] top:*

  # The divider sits at the clk_ctrl pin, so its output pin goes beside it
  set_io_pin_constraint -group -order -pin_names {clk_ctrl clk_div_o}
}

# ------------------------------------------------------------------
# pins_nch5.tcl: front end pin edges with a fifth channel
# ------------------------------------------------------------------

# Copies 0 to 3 keep the edges of pins.tcl. Copy 4 serves chip11's
# fifth pair, which sits north of the front end, so its ports share the
# north edge with the host port: copy 4 on the west part, where the
# pair's channel and ECC slice are, and the host port on the east part.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr { double([$die dx]) / $dbu }]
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

if { [$block findBTerm clk_div_o] == "NULL" } {
  error "pins_nch5.tcl: $::env(DESIGN_NAME) is not the front end"
}

set copies [llength [pins_matching $block {ch_cmd_valid*}]]
if { $copies != 5 } {
  error "pins_nch5.tcl: expected 5 channel copies, found $copies"
}

set prefixes {
  ch_cmd_valid ch_cmd_ready ch_cmd_write ch_cmd_bank ch_cmd_row ch_cmd_col ch_cmd_tag
  ecc_wr_valid ecc_wr_ready ecc_wr_data ecc_log_valid ecc_log_ready ecc_log_addr
  ecc_log_tag ecc_rsp_valid ecc_rsp_ready ecc_rsp_data ecc_rsp_tag ecc_rsp_status
}

# ------------------------------------------------------------------
# Copies 0 to 3, as in chip9
# ------------------------------------------------------------------
set middle [expr { round($height / 2.0) }]
set top    [expr { floor($height) }]
for { set copy 0 } { $copy < 4 } { incr copy } {
  set edge [expr { $copy < 2 ? "left" : "right" }]
  set span [expr { $copy % 2 == 0 ? "$middle-$top" : "0-$middle" }]
  pin_edge [pins_of_copy $block $prefixes $copy $copies] $edge:$span
}

# ------------------------------------------------------------------
# Copy 4 and the host port on the north edge
# ------------------------------------------------------------------
set split [expr { round($width * 0.6) }]
set right [expr { floor($width) }]
pin_edge [pins_of_copy $block $prefixes 4 $copies] top:0-$split
pin_edge [pins_matching $block {host_*}] top:$split-$right

# The divider sits at the clk_ctrl pin, so its output pin goes beside it
set_io_pin_constraint -group -order -pin_names {clk_ctrl clk_div_o}

# ------------------------------------------------------------------
# post_cts.tcl: rehang SRAM clocks, then repair against the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock divider
# ------------------------------------------------------------------
if { $::divider_clock_pin != "" } {
  $::divider_clock_pin connect [[$block findBTerm clk_ctrl] getNet]
  unset_dont_touch [get_cells u_clk_div_buf]
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# An SRAM clock pin loads a leaf like fifty registers. Each one gets a
# buffer beside the nearest register leaf buffer of its own clock, fed from
# that buffer's input net, so the SRAM sits at leaf depth on the
# register tree without slowing the registers of that leaf.
proc signal_iterms { inst } {
  set input "NULL"
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  return [list $input $output]
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" } {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin is_register_clock] } {
        incr registers
      }
    }
  }
  set sta_driver [sta::find_instance [[$driver getInst] getName]]
  if { $registers == 0 || ![get_property $sta_driver is_buffer] } {
    continue
  }
  set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  foreach clock [get_property $driver_pin clocks] {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [$driver getInst] [get_name $clock] $x $y]
  }
}

# The copy takes the largest buffer of the tree, since an SRAM clock
# pin is a heavy load
set strongest ""
foreach leaf $leaves {
  set master [[lindex $leaf 0] getMaster]
  if { $strongest == "" || [$master getWidth] > [$strongest getWidth] } {
    set strongest $master
  }
}

set index 0
foreach entry $::detached_sram_clocks {
  lassign $entry iterm clock
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer leaf_clock x y
    if { $leaf_clock != $clock } {
      continue
    }
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no register leaf of $clock for [[$iterm getInst] getName]"
  }

  lassign [signal_iterms $best] leaf_input leaf_output
  set copy [odb::dbInst_create $block $strongest "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  lassign [signal_iterms $copy] copy_input copy_output
  $copy_input connect [$leaf_input getNet]
  $copy_output connect $net
  $iterm connect $net
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$copy getName], a copy of [$best getName]"
  incr index
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------
# The constraints are read again with the tree in place, so the port
# budgets count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# The clk_div window asks for its fast maximum (280 ps at full size,
# 190 ps at mini) of hold delay on every path from clk_ctrl to clk_div.
# The HB delay cells, which the platform's *xp* pattern bars, give it
# with a fraction of the BUFx2 count.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

# ------------------------------------------------------------------
# Hold padding
# ------------------------------------------------------------------
# The resizer fixes one such endpoint a pass, which took hours on the
# full channel. An endpoint short of two delay cells or more gets a
# chain of HB4 cells in front of its pin first, as far as its setup
# slack allows with 40 ps kept for routing, and the resizer finishes
# the rest. One HB4 adds about 35 ps at the fast corner and, once
# routed, up to 120 ps at the slow one.
set hold_cell "HB4xp67_ASAP7_75t_$::env(PRIMARY_VT_TAG)"
set hold_margin $::env(HOLD_SLACK_MARGIN)
# Path ends go stale at the next timing query, so their pins and
# slacks are copied out first. Names are given to insert_buffer because
# it crashes making its own here.
set ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend ends [list [get_property $end endpoint] [get_property $end slack]]
}
set chains {}
foreach end $ends {
  lassign $end pin slack
  if { [get_property $pin is_port] } {
    continue
  }
  set short [expr { ($hold_margin - $slack) / 35.0 }]
  set room [expr { ([get_property $pin slack_max] - 40.0) / 120.0 }]
  set count [expr { int(floor(min($short, $room))) }]
  if { $count >= 2 } {
    lappend chains [list [get_full_name $pin] $count]
  }
}

set padding 0
foreach chain $chains {
  lassign $chain pin count
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name hold_pad_$padding -net_name hold_pad_net_$padding
    incr padding
  }
}
set padded [llength $chains]
puts "Hold padding: $padding $hold_cell cells on $padded endpoints"
detailed_placement

repair_timing_helper
detailed_placement
check_placement -verbose

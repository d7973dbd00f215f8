# ------------------------------------------------------------------
# track_use.tcl: global-route track use per channel and layer
# ------------------------------------------------------------------

# Runs inside the ORFS environment of one run (make run), on a copy of
# that run's clock-step database. TRACK_OUT names the output folder and
# TRACK_EDIT an optional Tcl file sourced before routing.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

set out $::env(TRACK_OUT)
file mkdir $out
if { [env_var_exists_and_non_empty TRACK_EDIT] } {
  puts "track-use: edit $::env(TRACK_EDIT)"
  source $::env(TRACK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {}
for { set level [$block getMinRoutingLayer] } { $level <= [$block getMaxRoutingLayer] } { incr level } {
  lappend layers [$tech findRoutingLayer $level]
}

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------
# The channels tile the die outside the partitions: one vertical channel
# between each pair of partition columns and at either edge, and one
# horizontal channel per gap inside each column.
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $boxes] == 0 } {
  utl::error FLW 920 "track use: the database places no partition"
}
set die [$block getDieArea]

proc merge_spans { spans } {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { [llength $merged] && $low <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

set columns [merge_spans [lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]
set channels {}
set edge [$die xMin]
set index 0
foreach column [concat $columns [list [list [$die xMax] [$die xMax]]]] {
  lassign $column low high
  if { $low > $edge } {
    lappend channels [list V$index $edge [$die yMin] $low [$die yMax]]
  }
  incr index
  set edge $high
}
set index 1
foreach column $columns {
  lassign $column low high
  set rows {}
  foreach box $boxes {
    if { [lindex $box 1] < $high && [lindex $box 3] > $low } {
      lappend rows [list [lindex $box 2] [lindex $box 4]]
    }
  }
  set edge [$die yMin]
  set gap 0
  foreach row [concat [merge_spans $rows] [list [list [$die yMax] [$die yMax]]]] {
    lassign $row bottom top
    if { $bottom > $edge } {
      lappend channels [list H$index.$gap $low $edge $high $bottom]
    }
    incr gap
    set edge $top
  }
  incr index
}

set handle [open $out/channels.txt w]
puts $handle "# channel x0 y0 x1 y1 (um), partitions"
foreach channel $channels {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" [lindex $channel 0] \
                  {*}[lmap value [lrange $channel 1 4] { expr { double($value) / $dbu } }]]
}
foreach box $boxes {
  puts $handle [format "partition %s %.3f %.3f %.3f %.3f" [lindex $box 0] \
                  {*}[lmap value [lrange $box 1 4] { expr { double($value) / $dbu } }]]
}
close $handle

# ------------------------------------------------------------------
# Nets and their track cost
# ------------------------------------------------------------------
# The router charges a rule's wire ceil((width + spacing) / pitch)
# tracks on each layer of the rule, and one track elsewhere. A trunk net
# carries the rule that replay recorded only after global routing.
set handle [open $out/nets.txt w]
puts $handle "# net rule recorded type cost per layer ([join [lmap layer $layers { $layer getName }] { }])"
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set rule [$net getNonDefaultRule]
  set costs {}
  foreach layer $layers {
    set cost 1
    if { $rule ne "NULL" } {
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule ne "NULL" } {
        set cost [expr { max(1, int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / [$layer getPitch]))) }]
      }
    }
    lappend costs $cost
  }
  set recorded [odb::dbStringProperty_find $net egeria_rule]
  puts $handle [join [list [$net getName] [expr { $rule eq "NULL" ? "-" : [$rule getName] }] \
                        [expr { $recorded eq "NULL" ? "-" : [$recorded getValue] }] [$net getSigType] {*}$costs]]
}
close $handle

# ------------------------------------------------------------------
# Grid dump
# ------------------------------------------------------------------
# Free tracks (capacity less usage, blockages counted as usage) summed
# per channel and layer, with overflow and overflowing gcells. The
# wires themselves are counted from the segments by track_use.py.
proc dump_grid { path } {
  global block layers channels
  set grid [$block getGCellGrid]
  if { $grid eq "NULL" } {
    utl::error FLW 921 "track use: global routing left no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set handle [open $path w]
  puts $handle "grid [llength $xs] [llength $ys] [lindex $xs 0] [lindex $ys 0] [expr { [lindex $xs 1] - [lindex $xs 0] }]"
  foreach layer $layers {
    set name [$layer getName]
    foreach channel [concat [list {die 0 0 0 0}] $channels] {
      lassign $channel channel_name x0 y0 x1 y1
      if { $channel_name eq "die" } {
        set first_x 0
        set last_x [expr { [llength $xs] - 1 }]
        set first_y 0
        set last_y [expr { [llength $ys] - 1 }]
      } else {
        set first_x [gcell_index $xs $x0 1]
        set last_x [gcell_index $xs $x1 0]
        set first_y [gcell_index $ys $y0 1]
        set last_y [gcell_index $ys $y1 0]
      }
      set free 0.0
      set overflow 0.0
      set over 0
      set cells 0
      for { set x $first_x } { $x <= $last_x } { incr x } {
        for { set y $first_y } { $y <= $last_y } { incr y } {
          set left [expr { [$grid getCapacity $layer $x $y] - [$grid getUsage $layer $x $y] }]
          set free [expr { $free + $left }]
          if { $left < 0 } {
            set overflow [expr { $overflow - $left }]
            incr over
          }
          incr cells
        }
      }
      puts $handle [format "%s %s %d %d %d %d %d %.0f %.0f %d" $name $channel_name \
                      $first_x $last_x $first_y $last_y $cells $free $overflow $over]
    }
  }
  close $handle
}

# First gcell whose lower edge is at or above a channel's low side, or
# last gcell whose upper edge is at or below its high side
proc gcell_index { lines position low } {
  set count [llength $lines]
  set step [expr { [lindex $lines 1] - [lindex $lines 0] }]
  set index [expr { int(floor(double($position - [lindex $lines 0]) / $step)) }]
  if { $low } {
    if { [lindex $lines 0] + $index * $step < $position } {
      incr index
    }
  } else {
    if { [lindex $lines 0] + ($index + 1) * $step > $position } {
      incr index -1
    }
  }
  return [expr { max(0, min($count - 1, $index)) }]
}

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------
# Same pin access and arguments as the flow's global_route.tcl. The
# first pass stops before the overflow iterations, so its report gives
# the overflow they start from. The second pass is the flow's own.
source_step_tcl PRE GLOBAL_ROUTE
set pin_args ""
append_env_var pin_args dbProcessNode -db_process_node 1
append_env_var pin_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$pin_args

set flow_args $::env(GLOBAL_ROUTE_ARGS)
set at [lsearch -exact $flow_args -congestion_iterations]
if { $at < 0 } {
  utl::error FLW 922 "track use: GLOBAL_ROUTE_ARGS has no -congestion_iterations: $flow_args"
}
set initial_args [lreplace $flow_args [expr { $at + 1 }] [expr { $at + 1 }] 0]

# The router's overflow per iteration and the rule nets in congestion
set_debug_level GRT congestionIterations 1
set_debug_level GRT softNDR 1

puts "track-use: pass initial"
log_cmd global_route -congestion_report_file $out/initial.rpt {*}$initial_args -allow_congestion
grt::write_segments $out/initial.segments
dump_grid $out/initial.grid

puts "track-use: pass flow"
set start [clock milliseconds]
set failed [catch { log_cmd global_route -congestion_report_file $out/flow.rpt {*}$flow_args } message]
puts [format "track-use: flow pass %.1f s" [expr { ([clock milliseconds] - $start) / 1000.0 }]]
if { $failed } {
  puts "track-use: flow pass stopped: $message"
} else {
  grt::write_segments $out/flow.segments
}
dump_grid $out/flow.grid
puts "track-use: done"

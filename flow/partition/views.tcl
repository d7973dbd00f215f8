# ------------------------------------------------------------------
# views.tcl: one corner's parasitics, abstract and insertion
# ------------------------------------------------------------------

source [file dirname [info script]]/views_load.tcl

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

source [file dirname [info script]]/views_constraints.tcl

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
# The timing model and the check margins of each clock slew are written
# by views_slew.tcl, in sessions of their own that read the SPEF above.
if { $corner == [lindex $::env(CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------
# For each clock pin and input slew: the latency of the rising and the
# falling clock edge at every register and SRAM clock pin it reaches.
proc ps { value } {
  return [expr { [sta::time_ui_sta $value] * 1e12 }]
}

proc json_list { values } {
  return "\[[join [lmap value $values { format %.3f $value }] {, }]\]"
}

set slews      $::env(VIEW_SLEWS)
set clock_pins [get_pins -of_objects [get_cells *] -filter "is_clock"]

# A register that makes a generated clock (the front end's divider) is
# clocked from the pin ahead of the tree, so it is no sink of the tree
set generators {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells] {
      lappend generators [get_full_name $cell]
    }
  }
}

set entries {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] || [get_property $clock is_virtual] } {
    continue
  }
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set clock_name [get_name $clock]
  set sta_clock [sta::find_clock $clock_name]

  set sinks {}
  set macros 0
  foreach pin $clock_pins {
    if { $clock_name ni [lmap found [get_property $pin clocks] { get_name $found }]
         || [get_full_name [$pin instance]] in $generators } {
      continue
    }
    lappend sinks $pin
    set inst [$pin instance]
    if { [get_property $inst is_memory] || [get_property $inst is_macro] } {
      incr macros
    }
  }
  if { [llength $sinks] == 0 } {
    error "clock $clock_name reaches no register"
  }

  set figures [dict create]
  foreach slew $slews {
    set_input_transition $slew [get_ports $port]
    foreach edge {rise fall} {
      set edge_time [expr { [$sta_clock time $edge] * 1e12 }]
      set total 0.0
      set earliest ""
      set latest ""
      foreach pin $sinks {
        set early [expr { [ps [get_property $pin arrival_min_$edge]] - $edge_time }]
        set late  [expr { [ps [get_property $pin arrival_max_$edge]] - $edge_time }]
        if { $late > [ps [get_property $clock period]] / 2 } {
          error "[get_full_name $pin] is reached by an inverted $clock_name"
        }
        set total [expr { $total + ($early + $late) / 2 }]
        set earliest [expr { $earliest == "" ? $early : min($earliest, $early) }]
        set latest [expr { $latest == "" ? $late : max($latest, $late) }]
      }
      dict lappend figures ${edge}_mean [expr { $total / [llength $sinks] }]
      dict lappend figures ${edge}_earliest $earliest
      dict lappend figures ${edge}_latest $latest
    }
  }
  set_input_transition 0 [get_ports $port]

  set fields [list "\"clock\": \"$clock_name\"" \
    "\"registers\": [expr { [llength $sinks] - $macros }]" \
    "\"sram_pins\": $macros"]
  foreach key {rise_mean rise_earliest rise_latest fall_mean fall_earliest fall_latest} {
    lappend fields "\"${key}_ps\": [json_list [dict get $figures $key]]"
  }
  lappend entries "    \"$port\": {[join $fields {, }]}"
  puts "$port: [llength $sinks] sinks, rise mean [format %.1f [lindex [dict get $figures rise_mean] 0]] ps\
    at [lindex $slews 0] ps"
}

# ------------------------------------------------------------------
# Crossings between clock pins
# ------------------------------------------------------------------
# Worst slack of the register paths between each ordered pair of clock
# pins, under the derate, without the SDC's uncertainties between them
# and with clk_div at the centre of this corner's lag window. The top
# moves the lag and each slack with it, one ps per ps. The slack is the
# worst over the slews of the index, both pins at the same slew.
set derate    $::env(VIEW_DERATE)
set crossings {}
set lag 0.0
if { [llength $port_clocks] > 1 } {
  if { "clk_div" in $clock_ports } {
    lassign $::env(CLK_DIV_LAG_WINDOW) slow_min slow_max fast_min fast_max
    set lag [expr { $corner == "slow" ? ($slow_min + $slow_max) / 2.0 : ($fast_min + $fast_max) / 2.0 }]
    set_clock_latency -source $lag [get_clocks clk_div]
  }
  foreach launch $port_clocks {
    foreach capture $port_clocks {
      if { $launch != $capture } {
        set_clock_uncertainty -setup 0 -from $launch -to $capture
        set_clock_uncertainty -hold 0 -from $launch -to $capture
      }
    }
  }
  set_timing_derate -early [expr { 1 - $derate }]
  set_timing_derate -late [expr { 1 + $derate }]

  foreach launch $port_clocks {
    foreach capture $port_clocks {
      if { $launch == $capture } {
        continue
      }
      foreach {check kind} {setup max hold min} {
        set worst ""
        foreach slew $slews {
          set_input_transition $slew [get_ports $clock_ports]
          set paths [find_timing_paths -from $launch -to $capture -path_delay $kind -group_path_count 1]
          if { [llength $paths] } {
            set slack [ps [get_property [lindex $paths 0] slack]]
            set worst [expr { $worst == "" ? $slack : min($worst, $slack) }]
          }
        }
        if { $worst != "" } {
          lappend crossings [format {    {"launch": "%s", "capture": "%s", "check": "%s", "slack_ps": %.3f, "lag_ps": %.3f}} \
            [get_name $launch] [get_name $capture] $check $worst $lag]
          puts "crossing [get_name $launch] to [get_name $capture] $check [format %.1f $worst] ps at lag $lag ps"
        }
      }
    }
  }

  unset_timing_derate
  set_input_transition 0 [get_ports $clock_ports]
  if { "clk_div" in $clock_ports } {
    set_clock_latency -source 0 [get_clocks clk_div]
  }
}

# ------------------------------------------------------------------
# Generated clock outputs
# ------------------------------------------------------------------
# write_timing_model leaves no arc on an output that carries a
# generated clock (clk_div_o), so the top could not trace clk_div
# through the model. The delay from the master clock pin is measured
# over input slew and output load for a rising_edge arc. The generated
# clock is deleted first, because the timer keeps its source latency
# from the first slew, and the path is then timed as data launched by
# the master clock.
set outputs {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  set clock_name [get_name $clock]
  set generator [lindex [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells] 0]
  set master [lindex [get_property [get_pins -of_objects $generator -filter "is_clock"] clocks] 0]
  set master_port [get_full_name [lindex [get_property $master sources] 0]]
  foreach port [all_outputs] {
    set pin [sta::find_pin [get_full_name $port]]
    if { $clock_name in [lmap found [get_property $pin clocks] { get_name $found }] } {
      lappend outputs [list [get_full_name $port] $clock_name $master_port [get_name $master]]
    }
  }
  delete_generated_clock $clock
}

set loads $::env(VIEW_LOADS)
set generated {}
foreach output $outputs {
  lassign $output port clock_name master_port master_name
  set pin [sta::find_pin $port]
  set edge_time [expr { [[sta::find_clock $master_name] time rise] * 1e12 }]
  set tables [dict create]
  foreach slew $slews {
    set_input_transition $slew [get_ports $master_port]
    foreach edge {rise fall} {
      set delays {}
      set transitions {}
      foreach load $loads {
        set_load $load [get_ports $port]
        lappend delays [expr { [ps [get_property $pin arrival_max_$edge]] - $edge_time }]
        lappend transitions [ps [get_property $pin slew_max_$edge]]
      }
      dict lappend tables ${edge}_ps [json_list $delays]
      dict lappend tables ${edge}_transition_ps [json_list $transitions]
    }
  }
  set_input_transition 0 [get_ports $master_port]
  set_load 0 [get_ports $port]

  set fields [list "\"clock\": \"$clock_name\"" "\"related_pin\": \"$master_port\"" \
    "\"loads_ff\": [json_list $loads]"]
  foreach key {rise_ps fall_ps rise_transition_ps fall_transition_ps} {
    lappend fields "\"$key\": \[[join [dict get $tables $key] {, }]\]"
  }
  lappend generated "    \"$port\": {[join $fields {, }]}"
  puts "$port: $clock_name [lindex [dict get $tables rise_ps] 0] ps from $master_port"
}

set stream [open $views/${name}_$corner.insertion.json w]
puts $stream "{"
puts $stream "  \"master\": \"$name\","
puts $stream "  \"corner\": \"$corner\","
puts $stream "  \"slews_ps\": [json_list $slews],"
puts $stream "  \"liberty\": \[[join [lmap library $::env([string toupper $corner]_LIB_FILES) { format {"%s"} $library }] {, }]\],"
puts $stream "  \"pins\": {"
puts $stream [join $entries ",\n"]
puts $stream "  },"
puts $stream "  \"derate\": $derate,"
if { [llength $port_clocks] > 1 } {
  puts $stream "  \"crossings\": \["
  puts $stream [join $crossings ",\n"]
  puts $stream "  \],"
}
puts $stream "  \"generated\": {"
puts $stream [join $generated ",\n"]
puts $stream "  }"
puts $stream "}"
close $stream

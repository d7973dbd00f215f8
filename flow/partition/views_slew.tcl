# ------------------------------------------------------------------
# views_slew.tcl: timing model and check margins at one clock slew
# ------------------------------------------------------------------

source [file dirname [info script]]/views_load.tcl
set slew $::env(VIEW_SLEW)

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------
# The corner's session read this SPEF back after writing it, and timed
# on it alone, so the slew sessions read the same file.
read_spef $views/${name}_$corner.spef
source [file dirname [info script]]/views_constraints.tcl

# ------------------------------------------------------------------
# Timing model over clock and data slew
# ------------------------------------------------------------------
# write_timing_model times every arc at the clock slew of the session,
# with the data inputs at zero slew, and drops set_timing_derate, so
# every clock slew of the index gets a model of its own. The top
# derates the delay arcs of a model but never its check arcs, and a
# partition's first cells behind an input slow down with the slew that
# the top delivers (a hold delay cell took 47 ps more at 131 ps than at
# zero), so the setup and hold margins are timed again here with the
# derate set, at every data slew, and replace the model's own
# (model_tables.py).
proc check_margins { slew data_slew } {
  set lines {}
  foreach clock $::port_clocks {
    set clock_name [get_name $clock]
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    set_input_delay 0 -clock $clock $::data_inputs
    foreach port $::data_inputs {
      foreach edge {rise fall} {
        set worst [dict create]
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                       -group_path_count 20 -endpoint_path_count 1] {
          if { [get_name [$end target_clk]] != $clock_name } {
            continue
          }
          # A reset's max_delay ignores clock latency, in this SDC and in
          # the top's, so its margin leaves the latency out as well
          set arrival [$end data_arrival_time]
          set latency [expr { [$end is_path_delay] ? 0 : [$end target_clk_delay] }]
          if { [$end min_max] == "max" } {
            set check setup
            set margin [expr { $arrival - $latency + [$end margin] }]
          } else {
            set check hold
            set margin [expr { $latency - $arrival + [$end margin] }]
          }
          set key "$check [[$end target_clk_edge] transition]"
          if { ![dict exists $worst $key] || [dict get $worst $key] < $margin } {
            dict set worst $key $margin
          }
        }
        dict for {key margin} $worst {
          lappend lines "$slew $data_slew [get_full_name $port] $clock_port $key $edge\
            [format %.4f [expr { $margin * 1e12 }]]"
        }
      }
    }
    unset_input_delay -clock $clock $::data_inputs
  }
  return $lines
}

set data_slews $::env(VIEW_DATA_SLEWS)
set derate     $::env(VIEW_DERATE)
set_input_transition $slew [get_ports $clock_ports]
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $::env(RESULTS_DIR)/${name}_${corner}_etm_$slew.lib
set_timing_derate -early [expr { 1 - $derate }]
set_timing_derate -late [expr { 1 + $derate }]
set margins {}
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_inputs
  lappend margins {*}[check_margins $slew $data_slew]
}

# model_tables.py joins the files of all slews into the corner's checks
set stream [open $::env(RESULTS_DIR)/${name}_${corner}_checks_$slew.txt w]
puts $stream "# clock_slew data_slew port clock_pin check clock_edge data_edge margin, ps, derate $derate"
puts $stream [join $margins "\n"]
close $stream

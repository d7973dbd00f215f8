# ------------------------------------------------------------------
# timing_report.tcl: top-level figures by scene
# ------------------------------------------------------------------

# Partition pins by role: {outputs inputs clocks}
proc top_partition_pins { } {
  set outputs {}
  set inputs {}
  set clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type eq "POWER" || $type eq "GROUND" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "" } {
        continue
      }
      if { [get_property $pin is_clock] } {
        lappend clocks $pin
      } elseif { [get_property $pin direction] eq "output" } {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  if { ![llength $clocks] || ![llength $outputs] || ![llength $inputs] } {
    error "no partition clock, input or output pins found"
  }
  return [list $outputs $inputs $clocks]
}

# Worst slack, total negative slack and failing endpoints of one check
proc top_slack { delay scene args } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
               -endpoint_path_count 1 {*}$args]
  if { ![llength $paths] } {
    return [list NA 0.0 0 0]
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list [format %.2f $worst] [format %.2f $total] $failing [llength $paths]]
}

# Figure lines "KEY VALUE" for one scene
proc top_timing_figures { scene } {
  lassign [top_partition_pins] outputs inputs clocks
  set lines {}
  foreach {name delay filter} [list \
      setup max {} \
      hold min {} \
      inter_setup max [list -from $outputs -to $inputs] \
      inter_hold min [list -from $outputs -to $inputs]] {
    lassign [top_slack $delay $scene {*}$filter] worst total failing count
    lappend lines "$scene.$name.wns $worst" "$scene.$name.tns $total" \
      "$scene.$name.failing $failing" "$scene.$name.endpoints $count"
  }
  return $lines
}

# Worst inter-partition paths, for the report's text
proc top_worst_paths { scene delay count } {
  lassign [top_partition_pins] outputs inputs clocks
  set lines {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -from $outputs -to $inputs \
                  -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "  %-28s %-28s %8.2f" \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $lines
}

# Top-level arrival and slew at every partition clock pin
proc top_clock_figures { scene } {
  lassign [top_partition_pins] outputs inputs clocks
  set lines {}
  foreach pin $clocks {
    set name [get_full_name $pin]
    set clock_names [lsort [lmap clock [get_property $pin clocks] { get_property $clock name }]]
    if { ![llength $clock_names] } {
      lappend lines "$scene.pin.$name.clock none"
      continue
    }
    lappend lines "$scene.pin.$name.clock [join $clock_names ,]" \
      "$scene.pin.$name.late [format %.2f [get_property $pin arrival_max_rise]]" \
      "$scene.pin.$name.early [format %.2f [get_property $pin arrival_min_rise]]" \
      "$scene.pin.$name.slew [format %.2f [get_property $pin slew_max_rise]]"
  }
  return $lines
}

# Top-level cells by kind, without fill, taps and endcaps
proc top_cell_figures { } {
  set count 0
  set area 0.0
  array set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master isEndCap]
         || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
         || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr count
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
                             * [ord::dbu_to_microns [$master getHeight]] }]
    set name [$inst getName]
    switch -glob -- $name {
      clkbuf* - clkload* - egeria_* { set kind clock }
      hold* { set kind hold }
      input* - output* { set kind port }
      u_* { set kind netlist }
      default { set kind repair }
    }
    incr kinds($kind)
  }
  set lines [list "cells.count $count" "cells.area [format %.3f $area]"]
  foreach kind [lsort [array names kinds]] {
    lappend lines "cells.$kind $kinds($kind)"
  }
  return $lines
}

proc top_write_lines { path lines } {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
}

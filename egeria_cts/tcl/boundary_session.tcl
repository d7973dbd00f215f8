# ------------------------------------------------------------------
# boundary_session.tcl: flat boundary paths of one mode and corner
# ------------------------------------------------------------------

namespace eval egeria::flat {
  variable records {}
}

proc egeria::flat::record {args} {
  variable records
  lappend records [join $args "\t"]
}

proc egeria::flat::ps {value} {
  return [format %.3f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

proc egeria::flat::owner {name} {
  set slash [string first / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

# Fails on a driver that the parasitics leave out, in part, or in whole
# with loads. A driver without loads (an unused macro output) carries no
# path.
proc egeria::flat::check_annotation {path} {
  report_parasitic_annotation -report_unannotated > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set section whole
  set missing {}
  set unloaded 0
  foreach line [split $text "\n"] {
    if {[string match "*partially unannotated*" $line]} {
      set section partial
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    if {$section eq "partial"} {
      lappend missing $driver
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    if {$pin eq ""} {
      error "unannotated driver $driver is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      lappend missing $driver
    } else {
      incr unloaded
    }
  }
  record annotation $whole $partial $unloaded
  if {[llength $missing]} {
    error "[llength $missing] loaded nets are not annotated, or only in part, among them the net of\
           [lindex $missing 0]"
  }
}

# Records the paths of a search that cross a boundary, one per
# endpoint, and those between two clocks inside one instance. A path
# inside one instance on one clock, or from port to port, is only
# counted.
proc egeria::flat::classify {check path_ends} {
  global job
  set kept 0
  set dropped 0
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_owner [owner $start]
    set end_owner [owner $end]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}]
    if {$end_owner eq ""} {
      set kind [expr {$start_owner eq "" ? "" : "to_ports"}]
    } elseif {$end_owner ni $job(instances)} {
      error "endpoint $end of a path from $start lies in no partition and on no port"
    } elseif {$start_owner eq ""} {
      set kind from_ports
    } elseif {$start_owner ne $end_owner} {
      set kind between
    } elseif {$start_clock ne $end_clock} {
      set kind crossing
    } else {
      set kind ""
    }
    if {$kind eq ""} {
      incr dropped
      continue
    }
    record path $kind $check $start $end $start_clock $end_clock [ps [get_property $path_end slack]]
    incr kept
  }
  return [list [llength $path_ends] $kept $dropped]
}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------
source $::env(EGERIA_JOB)
set started [clock seconds]

foreach path $job(libs) {
  read_liberty $path
}
foreach path $job(netlists) {
  read_verilog $path
}
if {![link_design -no_black_boxes $job(top)]} {
  error "link_design $job(top) failed: a cell or module has no definition"
}
foreach instance $job(instances) {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "partition instance $instance is not linked to its netlist"
  }
}

# The top's SPEF is read before the partitions'. Read the other way
# round, the partitions' nets stay apart from the top's at their pins
# and the top wires are left partly unannotated.
read_spef $job(trunk_spef)
read_spef $job(signal_spef)
foreach {instance path} $job(instance_spefs) {
  read_spef -path $instance $path
}
egeria::flat::check_annotation $job(records).annotation

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
read_sdc $job(sdc)
set_timing_derate -early [expr {1 - $job(derate)}]
set_timing_derate -late [expr {1 + $job(derate)}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Paths across the boundaries
# ------------------------------------------------------------------
set starts {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  dict lappend starts [egeria::flat::owner [get_full_name $pin]] $pin
}
foreach owner [dict keys $starts] {
  if {$owner ni $job(instances)} {
    error "register or macro clock pin [get_full_name [lindex [dict get $starts $owner] 0]] lies in no\
           partition"
  }
}
foreach instance $job(instances) {
  if {![dict exists $starts $instance]} {
    error "partition instance $instance has no register or macro clock pin"
  }
}

# Each instance's clock pins are searched once per clock that reaches
# them, so that an endpoint keeps its worst path from each launch clock
# and not only the worst of all.
set groups {}
foreach instance $job(instances) {
  set by_clock {}
  foreach pin [dict get $starts $instance] {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $names]} {
      set names [list -]
    }
    foreach name $names {
      dict lappend by_clock $name $pin
    }
  }
  dict set groups $instance $by_clock
}

# setup and hold at every corner
set inputs [all_inputs -no_clocks]
foreach {delay check} {max setup min hold} {
  set search [list -path_delay $delay -group_path_count $sta::group_path_count_max -endpoint_path_count 1]
  dict for {instance by_clock} $groups {
    set counts {0 0 0}
    dict for {name pins} $by_clock {
      set found [egeria::flat::classify $check [find_timing_paths -from $pins {*}$search]]
      set counts [lmap total $counts count $found {expr {$total + $count}}]
    }
    egeria::flat::record searched $check $instance {*}$counts
  }
  if {[llength $inputs]} {
    egeria::flat::record searched $check ports \
        {*}[egeria::flat::classify $check [find_timing_paths -from $inputs {*}$search]]
  }
}

egeria::flat::record seconds [expr {[clock seconds] - $started}]
set handle [open $job(records).part w]
foreach line $egeria::flat::records {
  puts $handle $line
}
puts $handle end
close $handle
file rename -force $job(records).part $job(records)

# ------------------------------------------------------------------
# trunk_check.tcl: compares a routed trunk with its change list
# ------------------------------------------------------------------

set egeria_dir [file dirname [file normalize [info script]]]
source [file join $egeria_dir replay.tcl]

namespace eval egeria::trunk_check {
  namespace import ::egeria::util::*

  # A net fails when its routed length differs from the corridor by more
  # than the larger of the tolerance and the floor, or when more of its
  # length than that lies off its planned layer pair. Floors are per pin
  # and cover the access stubs, which run on the pin's own layer.
  variable length_tolerance 0.10
  variable length_floor     1.0
  variable layer_tolerance  0.10
  variable layer_floor      2.0
}

# ------------------------------------------------------------------
# Routed wires
# ------------------------------------------------------------------
# Centre-line length per routing layer of a net's detailed route, in um
proc egeria::trunk_check::layer_lengths {net} {
  set wire [$net getWire]
  set lengths [dict create]
  if {$wire eq "NULL"} {
    return $lengths
  }
  # One decoder serves every net. Deleting it explicitly freed it twice
  # on a routed chip (the Tcl wrapper frees it again).
  variable decoder
  if {![info exists decoder]} {
    set decoder [odb::dbWireDecoder]
  }
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer 0
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [other_layer $layer [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set layer [other_layer $layer [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    }
  }
  set result [dict create]
  dict for {name length} $lengths {
    dict set result $name [um $length]
  }
  return $result
}

proc egeria::trunk_check::other_layer {current top bottom} {
  return [expr {$current eq $top ? $bottom : $top}]
}

# Length of the union of a corridor's segments, so that a polyline that
# walks back along a branch counts it once.
proc egeria::trunk_check::corridor_length {points} {
  set horizontal [dict create]
  set vertical [dict create]
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$y0 == $y1} {
      dict lappend horizontal $y0 [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } elseif {$x0 == $x1} {
      dict lappend vertical $x0 [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
      # A diagonal step is taken as an L.
      dict lappend horizontal $y0 [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
      dict lappend vertical $x1 [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set total 0.0
  foreach lines [list $horizontal $vertical] {
    dict for {position spans} $lines {
      set end ""
      foreach span [lsort -real -index 0 $spans] {
        lassign $span a b
        if {$end eq "" || $a > $end} {
          set total [expr {$total + $b - $a}]
          set end $b
        } elseif {$b > $end} {
          set total [expr {$total + $b - $end}]
          set end $b
        }
      }
    }
  }
  return $total
}

# Trunk nets whose rule the global router dropped to remove overflow.
# The database keeps the rule on such a net, so only the router's log
# records it.
proc egeria::trunk_check::dropped_rules {path} {
  need_file $path "global-route log"
  set dropped {}
  set reports 0
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\[ERROR (GRT-\d+)\] (.*)$} $line -> code text]} {
      fail "global-route log $path: routing stopped with $code: $text"
    }
    if {[string match {\[INFO GRT-0096\] Final congestion report*} $line]} {
      incr reports
    }
    if {[string first GRT-0273 $line] < 0} {
      continue
    }
    if {![regexp {^\[WARNING GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)$} $line -> name]} {
      fail "global-route log $path: unparsed GRT-0273 line: $line"
    }
    lappend dropped $name
  }
  if {$reports == 0} {
    fail "global-route log $path holds no final congestion report, so global routing did not finish"
  }
  return $dropped
}

proc egeria::trunk_check::terms {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [iterm_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
proc egeria::trunk_check::run {} {
  variable length_tolerance
  variable length_floor
  variable layer_tolerance
  variable layer_floor

  set changes [env EGERIA_CHANGES]
  need_file $changes "change list"
  set config ""
  if {[info exists ::env(EGERIA_CONFIG)] && $::env(EGERIA_CONFIG) ne ""} {
    set config [read_config $::env(EGERIA_CONFIG)]
  }
  if {[info exists ::env(EGERIA_ODB)] && $::env(EGERIA_ODB) ne ""} {
    set odb $::env(EGERIA_ODB)
  } elseif {$config ne ""} {
    set odb [dict get $config design odb]
  } else {
    fail "set EGERIA_ODB or EGERIA_CONFIG to name the routed database"
  }
  need_file $odb "database"
  set prefix egeria_
  if {$config ne ""} {
    set prefix [setting $config trunk.prefix]
  }

  set dropped {}
  set grt_log ""
  if {[info exists ::env(EGERIA_GRT_LOG)] && $::env(EGERIA_GRT_LOG) ne ""} {
    set grt_log $::env(EGERIA_GRT_LOG)
    set dropped [dropped_rules $grt_log]
  }

  read_db $odb
  set block [block]

  set egeria::record_only 1
  if {[catch {source $changes} message]} {
    fail "change list $changes: $message"
  }
  set plan $egeria::recorded
  if {![dict exists $plan kind]} {
    fail "change list $changes holds no egeria::begin or no egeria::commit"
  }

  # Planned trunk: expected instances less removals, plus new buffers
  set planned [dict create]
  dict for {name expected} [dict get $plan expect] {
    if {$name ni [dict get $plan removes]} {
      lassign $expected master x y
      dict set planned $name [list $master $x $y ""]
    }
  }
  dict for {name buffer} [dict get $plan buffers] {
    dict set planned $name $buffer
  }

  set failures 0
  set rule_name ${prefix}trunk
  set without_rule {}
  puts ""
  puts "egeria-cts: trunk check of $odb against $changes"
  puts "egeria-cts: global-route log [expr {$grt_log eq "" ? "not given, so dropped rules are not read" : $grt_log}]"
  puts ""
  puts [format "%-24s %-22s %-22s %-20s %-20s %s" Instance "Planned master" "Routed master" \
            "Planned x, y" "Routed x, y" Result]
  set seen {}
  foreach name [lsort [dict keys $planned]] {
    lassign [dict get $planned $name] master x y orient
    set inst [$block findInst $name]
    set result ok
    set routed_master -
    set routed_place -
    if {$inst eq "NULL"} {
      set result MISSING
    } else {
      lappend seen $name
      set routed_master [[$inst getMaster] getName]
      lassign [$inst getLocation] ix iy
      set routed_place [format "%.3f, %.3f" [um $ix] [um $iy]]
      set problems {}
      if {$routed_master ne $master} {
        lappend problems MASTER
      }
      if {[to_dbu $x] != $ix || [to_dbu $y] != $iy} {
        lappend problems MOVED
      }
      if {$orient ne "" && [$inst getOrient] ne $orient} {
        lappend problems "ORIENT [$inst getOrient]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "STATUS [$inst getPlacementStatus]"
      }
      if {[llength $problems]} {
        set result [join $problems ", "]
      }
    }
    if {$result ne "ok"} {
      incr failures
    }
    puts [format "%-24s %-22s %-22s %-20s %-20s %s" $name $master $routed_master \
              [format "%.3f, %.3f" $x $y] $routed_place $result]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $prefix* $name] && $name ni $seen} {
      incr failures
      lassign [$inst getLocation] ix iy
      puts [format "%-24s %-22s %-22s %-20s %-20s %s" $name - [[$inst getMaster] getName] - \
                [format "%.3f, %.3f" [um $ix] [um $iy]] EXTRA]
    }
  }

  # Nets
  puts ""
  puts [format "%-16s %5s %10s %10s %8s %-40s %s" Net Pins "Plan um" "Routed um" "Diff %" \
            "Routed um per layer" Result]
  set seen {}
  foreach name [lsort [dict keys [dict get $plan nets]]] {
    lassign [dict get $plan nets $name] driver loads
    set planned_terms [lsort [concat [list $driver] $loads]]
    set net [$block findNet $name]
    set problems {}
    set corridor -
    set routed -
    set diff -
    set per_layer -
    if {$net eq "NULL"} {
      lappend problems MISSING
    } else {
      lappend seen $name
      set terms [terms $net]
      set missing {}
      foreach term $planned_terms {
        if {$term ni $terms} {
          lappend missing $term
        }
      }
      set extra {}
      foreach term $terms {
        if {$term ni $planned_terms} {
          lappend extra $term
        }
      }
      if {[llength $missing]} {
        lappend problems "WITHOUT [join $missing { }]"
      }
      if {[llength $extra]} {
        lappend problems "ALSO [join $extra { }]"
      }

      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL"} {
        lappend problems "NO RULE"
        lappend without_rule [list $name "no rule in the database"]
      } elseif {[$rule getName] ne $rule_name} {
        lappend problems "RULE [$rule getName]"
        lappend without_rule [list $name "rule [$rule getName] in the database"]
      }
      if {$name in $dropped} {
        lappend problems "RULE DROPPED (GRT-0273)"
        lappend without_rule [list $name "dropped by the global router (GRT-0273)"]
      }

      set lengths [layer_lengths $net]
      set routed_length 0.0
      set items {}
      dict for {layer length} $lengths {
        set routed_length [expr {$routed_length + $length}]
      }
      foreach layer [lsort [dict keys $lengths]] {
        lappend items [format "%s:%.1f" $layer [dict get $lengths $layer]]
      }
      set per_layer [join $items " "]
      set routed [format %.1f $routed_length]
      if {[dict size $lengths] == 0} {
        lappend problems UNROUTED
      } elseif {![dict exists $plan guides $name]} {
        lappend problems "NO GUIDE"
      } else {
        lassign [dict get $plan guides $name] hlayer vlayer points
        set planned_length [corridor_length $points]
        set corridor [format %.1f $planned_length]
        set difference [expr {$routed_length - $planned_length}]
        if {$planned_length > 0} {
          set diff [format %+.0f [expr {100.0 * $difference / $planned_length}]]
        }
        if {abs($difference) > max($length_tolerance * $planned_length, $length_floor * [llength $planned_terms])} {
          lappend problems LENGTH
        }
        set outside 0.0
        dict for {layer length} $lengths {
          if {$layer ni [list $hlayer $vlayer]} {
            set outside [expr {$outside + $length}]
          }
        }
        if {$outside > max($layer_tolerance * $routed_length, $layer_floor * [llength $planned_terms])} {
          lappend problems [format "LAYERS %.1f um off %s/%s" $outside $hlayer $vlayer]
        }
      }
    }
    set result [expr {[llength $problems] ? [join $problems ", "] : "ok"}]
    if {$result ne "ok"} {
      incr failures
    }
    puts [format "%-16s %5d %10s %10s %8s %-40s %s" $name [llength $planned_terms] $corridor \
              $routed $diff $per_layer $result]
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match $prefix* $name] && $name ni $seen && [dict get $plan kind] eq "full"} {
      incr failures
      puts [format "%-16s %5d %10s %10s %8s %-40s %s" $name [llength [terms $net]] - - - - EXTRA]
    }
  }

  puts ""
  if {[llength $without_rule]} {
    puts "Trunk nets routed without $rule_name"
    foreach item $without_rule {
      puts [format "  %-24s %s" {*}$item]
    }
  } else {
    puts "Every trunk net is routed with $rule_name"
  }

  puts ""
  if {$failures} {
    puts "egeria-cts: trunk check: $failures mismatches"
    exit 1
  }
  puts "egeria-cts: trunk check: trunk matches the change list"
}

egeria::util::main {egeria::trunk_check::run}

# ------------------------------------------------------------------
# io_pins.tcl: chip pins placed by the arrangement's rules
# ------------------------------------------------------------------

source $::env(TOP_GEN_DIR)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Pins stay this far from the corners and this far apart (um)
set corner_keepout 10.0
set pin_pitch 0.48

# ------------------------------------------------------------------
# Targets along each edge
# ------------------------------------------------------------------
proc partition_pin_centre { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [list [ord::dbu_to_microns [expr { round($x / $count) }]] \
    [ord::dbu_to_microns [expr { round($y / $count) }]]]
}

set edge_pins [dict create west {} east {} south {} north {}]
set bterms [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]]
set group_index 0
foreach rule $pin_rules {
  lassign $rule patterns edges at follow
  set members {}
  foreach pattern $patterns {
    foreach entry $bterms {
      lassign $entry name bterm
      if { [info exists claimed($name)] || ![string match $pattern $name] } {
        continue
      }
      set claimed($name) 1
      lappend members $entry
    }
  }
  set count [llength $members]
  set index 0
  foreach entry $members {
    lassign $entry name bterm
    if { $follow } {
      set centre [partition_pin_centre $bterm]
      if { $centre eq "" } {
        error "pin $name follows its net, but the net reaches no partition pin"
      }
      lassign $centre x y

      # The nearest of the rule's edges
      set best ""
      foreach edge $edges {
        set distance [dict get [dict create \
          west [expr { $x - $die_x0 }] east [expr { $die_x1 - $x }] \
          south [expr { $y - $die_y0 }] north [expr { $die_y1 - $y }]] $edge]
        if { $best eq "" || $distance < $best_distance } {
          set best $edge
          set best_distance $distance
        }
      }
      set edge $best
      set target [expr { $edge eq "west" || $edge eq "east" ? $y : $x }]
    } else {
      set edge [lindex $edges 0]
      if { $edge eq "west" || $edge eq "east" } {
        set along [expr { $die_y0 + $at * ($die_y1 - $die_y0) }]
      } else {
        set along [expr { $die_x0 + $at * ($die_x1 - $die_x0) }]
      }
      set target [expr { $along + ($index - ($count - 1) / 2.0) * $pin_pitch }]
    }
    dict lappend edge_pins $edge [list $target $group_index $index $name]
    incr index
  }
  incr group_index
}

foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  if { ![info exists claimed([$bterm getName])] } {
    error "pin [$bterm getName] matches no pin rule of the arrangement"
  }
}

# ------------------------------------------------------------------
# Spread and place
# ------------------------------------------------------------------
# Pins keep their order along the edge and are pushed apart to the
# pitch, forward first and then back from the far corner.
dict for {edge pins} $edge_pins {
  if { ![llength $pins] } {
    continue
  }
  set pins [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pins]]]
  if { $edge eq "west" || $edge eq "east" } {
    set low [expr { $die_y0 + $corner_keepout }]
    set high [expr { $die_y1 - $corner_keepout }]
  } else {
    set low [expr { $die_x0 + $corner_keepout }]
    set high [expr { $die_x1 - $corner_keepout }]
  }
  if { ([llength $pins] - 1) * $pin_pitch > $high - $low } {
    error "[llength $pins] pins do not fit on the $edge edge"
  }

  set positions {}
  set previous [expr { $low - $pin_pitch }]
  foreach pin $pins {
    set position [expr { max([lindex $pin 0], $previous + $pin_pitch) }]
    lappend positions $position
    set previous $position
  }
  set next [expr { $high + $pin_pitch }]
  for { set i [expr { [llength $positions] - 1 }] } { $i >= 0 } { incr i -1 } {
    set position [expr { min([lindex $positions $i], $next - $pin_pitch) }]
    lset positions $i $position
    set next $position
  }

  foreach pin $pins position $positions {
    set name [lindex $pin 3]
    switch $edge {
      west  { set layer $::env(IO_PLACER_H); set location [list $die_x0 $position] }
      east  { set layer $::env(IO_PLACER_H); set location [list $die_x1 $position] }
      south { set layer $::env(IO_PLACER_V); set location [list $position $die_y0] }
      north { set layer $::env(IO_PLACER_V); set location [list $position $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  utl::info FLW 901 "Placed [llength $pins] pins on the $edge edge."
}

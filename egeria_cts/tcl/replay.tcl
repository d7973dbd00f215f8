# ------------------------------------------------------------------
# replay.tcl: checks a change list and applies it to the database
# ------------------------------------------------------------------

set egeria_replay_dir [file dirname [file normalize [info script]]]
source [file join $egeria_replay_dir common.tcl]
source [file join $egeria_replay_dir liberty.tcl]
source [file join $egeria_replay_dir fingerprint.tcl]

namespace eval egeria {
  # Set config_path before sourcing a list to name the configuration
  # (JSON). Otherwise EGERIA_CONFIG is used, then config.json beside
  # the change list.
  variable config_path ""
  variable quiet 0
  variable record_only 0
  variable recorded {}
  variable state {}
}

# ------------------------------------------------------------------
# Recording
# ------------------------------------------------------------------
# A rejected list prints its error line unless a calling script prints
# its own (quiet).
proc egeria::reject {message} {
  variable quiet
  if {!$quiet} {
    puts "egeria-cts: error: $message"
  }
  return -code error -errorcode EGERIA $message
}

proc egeria::started {} {
  variable state
  if {![dict exists $state kind]} {
    reject "change list command before egeria::begin"
  }
}

proc egeria::number {value what} {
  if {![string is double -strict $value]} {
    reject "$what '$value' is not a number"
  }
  return $value
}

proc egeria::begin {kind version} {
  variable state
  if {$kind ni {full delta}} {
    reject "list kind $kind is neither full nor delta"
  }
  if {![string is integer -strict $version]} {
    reject "list version $version is not an integer"
  }
  if {$version < 1 || $version > 2} {
    reject "list version $version is not one this replay reads (1 or 2)"
  }
  set state [dict create kind $kind version $version source [info script] \
                 fingerprint {} expect {} buffers {} removes {} nets {} guides {} planned {}]
}

proc egeria::fingerprint {pairs} {
  variable state
  started
  if {[llength $pairs] % 2} {
    reject "egeria::fingerprint needs KEY DIGEST pairs"
  }
  dict set state fingerprint $pairs
}

proc egeria::expect_trunk {items} {
  variable state
  started
  if {[llength $items] % 4} {
    reject "egeria::expect_trunk needs NAME MASTER X Y groups"
  }
  foreach {name master x y} $items {
    number $x "expected x of $name"
    number $y "expected y of $name"
    dict set state expect $name [list $master $x $y]
  }
}

proc egeria::buffer {name master x y orient} {
  variable state
  started
  if {[dict exists $state buffers $name]} {
    reject "buffer $name is listed twice"
  }
  number $x "x of buffer $name"
  number $y "y of buffer $name"
  dict set state buffers $name [list $master $x $y $orient]
}

# Planned insertion per sink, for eco; commit does not check it
proc egeria::planned {sink values} {
  variable state
  started
  if {[llength $values] % 4} {
    reject "egeria::planned $sink needs CORNER INSERTION SLEW OFFSET groups"
  }
  foreach {corner insertion slew offset} $values {
    number $insertion "planned insertion of $sink at $corner"
    number $slew "planned slew of $sink at $corner"
    number $offset "planned offset of $sink at $corner"
  }
  dict set state planned $sink $values
}

proc egeria::remove {name} {
  variable state
  started
  dict lappend state removes $name
}

proc egeria::net {name driver loads} {
  variable state
  started
  if {[dict exists $state nets $name]} {
    reject "net $name is listed twice"
  }
  dict set state nets $name [list $driver $loads]
}

proc egeria::guide {net hlayer vlayer points} {
  variable state
  started
  if {[llength $points] < 4 || [llength $points] % 2} {
    reject "guide of $net needs at least two X Y points"
  }
  foreach value $points {
    number $value "guide point of $net"
  }
  dict set state guides $net [list $hlayer $vlayer $points]
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
proc egeria::config {} {
  variable config_path
  variable state
  set path $config_path
  if {$path eq "" && [info exists ::env(EGERIA_CONFIG)] && $::env(EGERIA_CONFIG) ne ""} {
    set path $::env(EGERIA_CONFIG)
  }
  if {$path eq "" && [dict get $state source] ne ""} {
    set path [file join [file dirname [dict get $state source]] config.json]
  }
  if {$path eq "" || ![file readable $path]} {
    error "no configuration to check the fingerprint against (set egeria::config_path or EGERIA_CONFIG)"
  }
  return [egeria::util::read_config $path]
}

proc egeria::to_dbu {value} {
  set scaled [expr {double($value) * [egeria::util::dbu]}]
  set rounded [expr {round($scaled)}]
  if {abs($scaled - $rounded) > 1e-3} {
    return ""
  }
  return $rounded
}

proc egeria::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc egeria::box {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Terminal of a pin name, on the database or on a buffer the list
# creates; returns {kind object io} with kind iterm, bterm or new.
proc egeria::terminal {name buffers} {
  set slash [string last / $name]
  if {$slash >= 0} {
    set inst [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    if {[dict exists $buffers $inst]} {
      set master [[ord::get_db] findMaster [lindex [dict get $buffers $inst] 0]]
      if {$master eq "NULL"} {
        return ""
      }
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        return ""
      }
      return [list new $name [$mterm getIoType]]
    }
  }
  set object [egeria::util::find_pin $name]
  if {$object eq ""} {
    return ""
  }
  if {$slash < 0} {
    # A port drives the design when it is an input.
    set io [expr {[$object getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
    return [list bterm $object $io]
  }
  return [list iterm $object [$object getIoType]]
}

proc egeria::check {config} {
  variable state
  set problems {}
  set block [egeria::util::block]
  set tech [ord::get_db_tech]
  set prefix [egeria::util::setting $config trunk.prefix]
  set kind [dict get $state kind]
  set buffers [dict get $state buffers]

  # Fingerprint
  set planned [dict get $state fingerprint]
  set actual [egeria::fp::digests $config]
  # A delta is checked on a database that the flow has repaired and
  # legalized since the eco read it, so its sites are checked by the
  # buffer overlap and row checks below instead. Version 1 lists had no
  # abstracts key.
  foreach key $egeria::fp::keys {
    if {$key eq "sites" && [dict get $state kind] eq "delta"
        || $key eq "abstracts" && [dict get $state version] < 2} {
      continue
    }
    if {![dict exists $planned $key]} {
      lappend problems "the list has no $key fingerprint"
    } elseif {[dict get $planned $key] ne [dict get $actual $key]} {
      lappend problems "fingerprint $key differs from the database's (list [string range [dict get $planned $key] 0 11], database [string range [dict get $actual $key] 0 11]), so the list was planned on other $key"
    }
  }

  # Existing trunk against the expected one
  set existing [dict create]
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      dict set existing [$inst getName] $inst
    }
  }
  dict for {name expected} [dict get $state expect] {
    lassign $expected master x y
    if {![dict exists $existing $name]} {
      lappend problems "expected trunk instance $name is missing"
      continue
    }
    set inst [dict get $existing $name]
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "trunk instance $name is [[$inst getMaster] getName], expected $master"
    }
    if {[to_dbu $x] ne $ix || [to_dbu $y] ne $iy} {
      lappend problems "trunk instance $name is at ([egeria::util::um $ix], [egeria::util::um $iy]), expected ($x, $y)"
    }
  }
  dict for {name inst} $existing {
    if {![dict exists $state expect $name]} {
      lappend problems "trunk instance $name exists but the list does not expect it"
    }
  }
  if {$kind eq "full"} {
    foreach net [$block getNets] {
      if {[string match $prefix* [$net getName]]} {
        lappend problems "trunk net [$net getName] exists, but a full list needs a database without a trunk"
      }
    }
  }
  foreach name [dict get $state removes] {
    if {$kind ne "delta"} {
      lappend problems "egeria::remove $name in a full list"
    } elseif {![dict exists $state expect $name]} {
      lappend problems "egeria::remove $name names no expected trunk instance"
    }
  }

  # Buffers: names, masters, sites and overlaps
  set allowed [dict get $config trunk buffers]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict lappend rows $ry $row
  }
  set obstacles {}
  set masters [egeria::util::partition_masters $config]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $existing [$inst getName]]
        && [$inst getName] in [dict get $state removes]} {
      continue
    }
    set rect [box $inst]
    if {[egeria::fp::is_macro $inst $masters]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lassign $rect x0 y0 x1 y1
        set rect [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                      [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
      }
    }
    lappend obstacles [list [$inst getName] $rect]
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [list "placement blockage" [box $blockage]]
  }
  set placed {}
  dict for {name buffer} $buffers {
    lassign $buffer master_name x y orient
    if {![string match $prefix* $name]} {
      lappend problems "buffer $name does not start with the trunk prefix $prefix"
    }
    if {[$block findInst $name] ne "NULL" && $name ni [dict get $state removes]} {
      lappend problems "buffer $name already exists in the database"
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      lappend problems "buffer $name has unknown master $master_name"
      continue
    }
    if {$master_name ni $allowed} {
      lappend problems "buffer $name uses $master_name, which is not among trunk.buffers"
    }
    if {$orient ni {R0 MX MY R180}} {
      lappend problems "buffer $name has orientation $orient; a row cell may be R0, MX, MY or R180"
      continue
    }
    set dx [to_dbu $x]
    set dy [to_dbu $y]
    if {$dx eq "" || $dy eq ""} {
      lappend problems "buffer $name at ($x, $y) is off the database grid"
      continue
    }
    set rect [list $dx $dy [expr {$dx + [$master getWidth]}] [expr {$dy + [$master getHeight]}]]
    set legal ""
    if {[dict exists $rows $dy]} {
      foreach row [dict get $rows $dy] {
        lassign [$row getOrigin] rx ry
        set site [$row getSite]
        set pitch [$row getSpacing]
        set end [expr {$rx + ([$row getSiteCount] - 1) * $pitch + [$site getWidth]}]
        if {$dx < $rx || [lindex $rect 2] > $end} {
          continue
        }
        if {($dx - $rx) % $pitch != 0} {
          set legal "off the site grid of row [$row getName]"
          break
        }
        if {[$master getSite] ne "NULL" && [[$master getSite] getName] ne [$site getName]} {
          set legal "on row [$row getName] of site [$site getName], but the master needs [[$master getSite] getName]"
          break
        }
        set flips [expr {[$row getOrient] in {R0 MY} ? {R0 MY} : {MX R180}}]
        if {$orient ni $flips} {
          set legal "orientation $orient does not fit row [$row getName] ([$row getOrient])"
          break
        }
        set legal ok
        break
      }
    }
    if {$legal eq ""} {
      lappend problems "buffer $name at ($x, $y) is outside every row"
      continue
    }
    if {$legal ne "ok"} {
      lappend problems "buffer $name at ($x, $y) is $legal"
      continue
    }
    foreach obstacle $obstacles {
      lassign $obstacle what other
      if {[overlaps $rect $other]} {
        lappend problems "buffer $name at ($x, $y) overlaps $what"
      }
    }
    foreach other $placed {
      lassign $other what other_rect
      if {[overlaps $rect $other_rect]} {
        lappend problems "buffer $name at ($x, $y) overlaps buffer $what"
      }
    }
    lappend placed [list $name $rect]
  }

  # Nets: pins, directions, dont-touch nets and orphaned loads
  set seen_loads [dict create]
  set drivers_of_new [dict create]
  set moved [dict create]
  dict for {name net} [dict get $state nets] {
    lassign $net driver loads
    # A net driven by a port keeps the port's name and its database net
    set port_net 0
    set port [$block findBTerm $driver]
    if {$port ne "NULL" && $name eq $driver && [$port getNet] ne "NULL"
        && [[$port getNet] getName] eq $name} {
      set port_net 1
    }
    if {![string match $prefix* $name] && !$port_net} {
      lappend problems "net $name does not start with the trunk prefix $prefix"
    }
    set existing_net [$block findNet $name]
    if {$existing_net ne "NULL" && !$port_net && ($kind eq "full" || ![string match $prefix* $name])} {
      lappend problems "net $name already exists in the database"
    }
    set terminal [terminal $driver $buffers]
    if {$terminal eq ""} {
      lappend problems "driver $driver of net $name is not a pin of the database or the list"
    } else {
      lassign $terminal type object io
      if {$io ni {OUTPUT INOUT}} {
        lappend problems "driver $driver of net $name is not an output"
      }
      if {$type eq "new"} {
        dict lappend drivers_of_new [lindex [split $driver /] 0] $name
      } else {
        dict set moved $driver [list $type $object]
      }
    }
    if {[llength $loads] == 0} {
      lappend problems "net $name has no loads"
    }
    foreach load $loads {
      if {[dict exists $seen_loads $load]} {
        lappend problems "pin $load is a load of both [dict get $seen_loads $load] and $name"
        continue
      }
      dict set seen_loads $load $name
      set terminal [terminal $load $buffers]
      if {$terminal eq ""} {
        lappend problems "load $load of net $name is not a pin of the database or the list"
        continue
      }
      lassign $terminal type object io
      if {$io ni {INPUT INOUT}} {
        lappend problems "load $load of net $name is not an input"
      }
      if {$type ne "new"} {
        dict set moved $load [list $type $object]
      }
    }
  }
  dict for {name buffer} $buffers {
    set master [[ord::get_db] findMaster [lindex $buffer 0]]
    if {$master eq "NULL"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin $name/[$mterm getName]
      if {[$mterm getIoType] eq "INPUT" && ![dict exists $seen_loads $pin]} {
        lappend problems "input $pin of buffer $name is on no net"
      }
    }
    if {![dict exists $drivers_of_new $name]} {
      lappend problems "buffer $name drives no net"
    } elseif {[llength [dict get $drivers_of_new $name]] > 1} {
      lappend problems "buffer $name drives several nets: [dict get $drivers_of_new $name]"
    }
  }

  # Every old net a moved pin leaves
  set old_nets [dict create]
  dict for {pin entry} $moved {
    lassign $entry type object
    set old [$object getNet]
    if {$old eq "NULL"} {
      continue
    }
    set old_name [$old getName]
    if {[$old isDoNotTouch] && ![string match $prefix* $old_name]} {
      lappend problems "pin $pin is on dont-touch net $old_name, which the list would edit"
    }
    dict lappend old_nets $old_name $pin
  }
  dict for {old_name pins} $old_nets {
    if {[string match $prefix* $old_name] && [dict exists $state nets $old_name]} {
      continue
    }
    set net [$block findNet $old_name]
    set staying {}
    set driven 0
    foreach iterm [$net getITerms] {
      set pin [egeria::util::iterm_name $iterm]
      if {$pin in $pins} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driven 1
      } else {
        lappend staying $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $pins} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set driven 1
      } else {
        lappend staying [$bterm getName]
      }
    }
    if {!$driven && [llength $staying]} {
      lappend problems "net $old_name would keep [join [lsort $staying] {, }] without a driver"
    }
  }

  # Guides
  dict for {net guide} [dict get $state guides] {
    lassign $guide hlayer vlayer points
    if {![dict exists $state nets $net] && !($kind eq "delta" && [$block findNet $net] ne "NULL"
                                             && [string match $prefix* $net])} {
      lappend problems "guide names net $net, which is not a trunk net"
    }
    foreach layer [list $hlayer $vlayer] want {HORIZONTAL VERTICAL} {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        lappend problems "guide of $net names $layer, which is not a routing layer"
      } elseif {[$tech_layer getDirection] ne $want} {
        lappend problems "guide of $net puts $layer as [string tolower $want], but it is [string tolower [$tech_layer getDirection]]"
      }
    }
  }
  return $problems
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
proc egeria::connect {block name net buffers} {
  set terminal [terminal $name $buffers]
  lassign $terminal type object io
  if {$type eq "new"} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set object [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set type iterm
  }
  set old [$object getNet]
  if {$old ne "NULL" && $old ne $net} {
    $object disconnect
  }
  if {[$object getNet] eq "NULL"} {
    $object connect $net
  }
  return $old
}

proc egeria::apply {config} {
  variable state
  set block [egeria::util::block]
  set tech [ord::get_db_tech]
  set prefix [egeria::util::setting $config trunk.prefix]
  set buffers [dict get $state buffers]

  # Trunk nets keep neighbours at double spacing on the trunk layers,
  # because the planner's layer values carry no coupling. A database
  # replayed before already holds the rule.
  #
  # Each net only records the rule here, and egeria::apply_rule assigns
  # it after global routing. The global router charges a rule wire two
  # tracks on M5 and M6, cannot reach a partition pin whose gcell lies
  # inside the partition that way, and drops the rule net by net after
  # 30 iterations each. Its trunk routes give way to the corridors.
  set rule ${prefix}trunk
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    set spacing {}
    foreach layer [lsort -unique [concat {*}[dict get $config trunk layers]]] {
      lappend spacing $layer *2
    }
    create_ndr -name $rule -spacing $spacing -width *1
  }

  # Dont-touch stops connection edits, so the trunk drops it first.
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach name [dict keys [dict get $state nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }

  foreach name [dict get $state removes] {
    odb::dbInst_destroy [$block findInst $name]
  }

  dict for {name buffer} $buffers {
    lassign $buffer master_name x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
  }

  set old_nets {}
  dict for {name entry} [dict get $state nets] {
    lassign $entry driver loads
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    } else {
      set keep [concat [list $driver] $loads]
      foreach iterm [$net getITerms] {
        if {[egeria::util::iterm_name $iterm] ni $keep} {
          $iterm disconnect
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $keep} {
          $bterm disconnect
        }
      }
    }
    $net setSigType CLOCK
    $net setNonDefaultRule NULL
    set property [odb::dbStringProperty_find $net egeria_rule]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $net egeria_rule $rule
    foreach pin [concat [list $driver] $loads] {
      set old [connect $block $pin $net $buffers]
      if {$old ne "NULL" && $old ne $net} {
        lappend old_nets $old
      }
    }
  }

  # Old nets left without terminals go away.
  foreach old [lsort -unique $old_nets] {
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]]
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # The corridor is kept as a net property, because global routing
  # replaces every guide; egeria::apply_guides turns it into guides.
  dict for {name guide} [dict get $state guides] {
    set net [$block findNet $name]
    set property [odb::dbStringProperty_find $net egeria_guide]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $net egeria_guide [concat {*}$guide]
  }

  # Supply pins first, because global_connect skips dont-touch cells.
  if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
  }

  # Dont-touch keeps repair steps off the trunk.
  dict for {name buffer} $buffers {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # A trunk rooted at a port keeps the port's own net name
  foreach name [dict keys [dict get $state nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }

}

proc egeria::commit {} {
  variable state
  variable record_only
  variable recorded
  started
  if {$record_only} {
    set recorded $state
    return
  }
  if {[catch {egeria::config} config]} {
    reject $config
  }
  if {[catch {check $config} problems]} {
    reject "commit could not check the list: $problems"
  }
  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 1 end] {
      puts "egeria-cts: also: $problem"
    }
    set more [expr {[llength $problems] > 1 ? " ([expr {[llength $problems] - 1}] more above)" : ""}]
    reject "commit rejected the list: [lindex $problems 0]$more"
  }
  apply $config
  puts "egeria-cts: applied [dict get $state kind] list: [dict size [dict get $state buffers]] buffers, [dict size [dict get $state nets]] nets, [llength [dict get $state removes]] removed"
}

# Applies a list to the database in memory only, for the timers, and
# returns the trunk nets. A port-driven root keeps the port's own net
# name, so the list's own net lines are read as well as the prefix.
proc egeria::apply_in_memory {config changes prefix} {
  variable config_path
  variable quiet
  variable state
  set config_path $config
  set quiet 1
  if {[catch {source $changes} message]} {
    egeria::util::fail "change list $changes: $message"
  }
  if {![dict exists $state kind]} {
    egeria::util::fail "change list $changes holds no egeria::begin"
  }
  set block [ord::get_db_block]
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]]} {
      lappend trunk_nets [$net getName]
    }
  }
  foreach line [split [egeria::util::read_file $changes] "\n"] {
    if {[regexp {^egeria::net\s+(\S+)\s} $line -> name] && $name ni $trunk_nets
        && [$block findNet $name] ne "NULL"} {
      lappend trunk_nets $name
    }
  }
  if {[llength $trunk_nets] == 0} {
    egeria::util::fail "change list $changes leaves no trunk net"
  }
  return $trunk_nets
}

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------
# Gives every net that egeria::apply recorded its routing rule. Run it
# after global routing and before detailed routing.
proc egeria::apply_rule {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net egeria_rule]
    if {$property eq "NULL"} {
      continue
    }
    set rule [$block findNonDefaultRule [$property getValue]]
    if {$rule eq "NULL"} {
      error "net [$net getName] names the rule [$property getValue], which the database does not hold"
    }
    $net setNonDefaultRule $rule
    incr count
  }
  puts "egeria-cts: trunk rule on $count nets"
  return $count
}

# ------------------------------------------------------------------
# Corridor guides
# ------------------------------------------------------------------
# Replaces the routing guides of every trunk net by its planned corridor
# on both layers of its pair, HALF_WIDTH um either side of each segment.
# Run it after global routing and before detailed routing, which then
# keeps the trunk on its corridor and layers.
proc egeria::apply_guides {{half_width 1.5}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($half_width * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net egeria_guide]
    if {$property eq "NULL"} {
      continue
    }
    set points [lassign [$property getValue] hlayer vlayer]
    set layers [list [$tech findLayer $hlayer] [$tech findLayer $vlayer]]
    if {[llength $points] < 4 || [llength $points] % 2 || "NULL" in $layers} {
      error "net [$net getName] has a malformed corridor: [$property getValue]"
    }
    $net clearGuides
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set rect [odb::new_Rect [expr {round(min($x0, $x1) * $dbu) - $half}] \
                    [expr {round(min($y0, $y1) * $dbu) - $half}] \
                    [expr {round(max($x0, $x1) * $dbu) + $half}] \
                    [expr {round(max($y0, $y1) * $dbu) + $half}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
    incr count
  }
  puts "egeria-cts: corridor guides on $count trunk nets"
  return $count
}

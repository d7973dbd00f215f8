# ------------------------------------------------------------------
# fingerprint.tcl: digests of what a change list is planned on
# ------------------------------------------------------------------

package require sha256

namespace eval egeria::fp {
  variable keys {instances pins models sites constraints abstracts}
}

proc egeria::fp::text_digest {text} {
  return [sha2::sha256 -hex [encoding convertto utf-8 $text]]
}

# Models can run to megabytes, and tcllib's SHA-256 in plain Tcl reads
# about 0.3 MB/s, so sha256sum does the file digests when it is there.
# Both give the same digest.
proc egeria::fp::file_digest {path} {
  if {![file readable $path]} {
    error "model $path cannot be read"
  }
  if {[auto_execok sha256sum] ne "" && ![catch {exec sha256sum $path} line]} {
    set digest [lindex $line 0]
    if {[regexp {^[0-9a-f]{64}$} $digest]} {
      return $digest
    }
  }
  return [sha2::sha256 -hex -filename $path]
}

# Clock pins of each partition master, as its slow-corner model marks
# them.
proc egeria::fp::clock_pins {config} {
  set slow [egeria::util::corner_by_role $config slow]
  set result [dict create]
  foreach master [egeria::util::partition_masters $config] {
    set path [egeria::util::partition_lib $config $master $slow]
    set names {}
    dict for {name pin} [egeria::lib::pins [egeria::lib::cell $path $master]] {
      if {[string equal -nocase [egeria::lib::pin_attr $pin clock] true]} {
        lappend names $name
      }
    }
    dict set result $master [lsort $names]
  }
  return $result
}

proc egeria::fp::is_macro {inst masters} {
  set master [$inst getMaster]
  return [expr {[$master getName] in $masters || [$master isBlock]}]
}

proc egeria::fp::digests {config} {
  set block [egeria::util::block]
  set prefix [egeria::util::setting $config trunk.prefix]
  set masters [egeria::util::partition_masters $config]
  set clock_pins [clock_pins $config]

  # Partition instances and macros
  set lines {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst $masters]} {
      lassign [$inst getLocation] x y
      lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    } elseif {![string match $prefix* [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend cells [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  dict set result instances [text_digest [join [lsort $lines] \n]]

  # Sink pin shapes
  set lines {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins $master]} {
      continue
    }
    foreach pin [dict get $clock_pins $master] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "instance [$inst getName] of $master has no pin $pin, which its model marks as a clock"
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend lines [list [$inst getName]/$pin [$layer getName] \
                           [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  dict set result pins [text_digest [join [lsort $lines] \n]]

  # Partition models by content
  set lines {}
  foreach master [lsort $masters] {
    foreach corner [egeria::util::corner_names $config] {
      set path [egeria::util::partition_lib $config $master $corner]
      lappend lines [list $master $corner [file_digest $path]]
    }
  }
  dict set result models [text_digest [join $lines \n]]

  # Rows, placed cells and placement blockages
  set lines {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend lines [list row [[$row getSite] getName] $x $y [$row getOrient] \
                       [$row getSiteCount] [$row getSpacing] [$row getDirection]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lines [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                       [$blockage isSoft] [$blockage getMaxDensity]]
  }
  dict set result sites [text_digest [join [lsort [concat $lines $cells]] \n]]

  # Mode constraints and the partitions' crossing figures by content
  set lines {}
  dict for {mode path} [dict get $config design sdc] {
    lappend lines [list sdc $mode [file_digest $path]]
  }
  foreach partition [dict get $config partition] {
    if {[dict exists $partition crossings]} {
      dict for {corner path} [dict get $partition crossings] {
        lappend lines [list crossings [dict get $partition master] $corner [file_digest $path]]
      }
    }
  }
  dict set result constraints [text_digest [join [lsort $lines] \n]]

  # Partition abstracts: outline and obstructions. Clock pins are in
  # the pins key, and signal pins do not bear on the trunk.
  set lines {}
  foreach name [lsort $masters] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "partition master $name has no abstract in the database"
    }
    lappend lines [list size $name [$master getWidth] [$master getHeight]]
    foreach shape [$master getObstructions] {
      set layer [$shape getTechLayer]
      lappend lines [list obstruction $name [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
                         [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  dict set result abstracts [text_digest [join [lsort $lines] \n]]
  return $result
}

# ------------------------------------------------------------------
# liberty.tcl: Liberty reader for the tables the tool needs
# ------------------------------------------------------------------

namespace eval egeria::lib {
  variable libraries
  array set libraries {}
  variable statement {\A\s*(?:(\})|([A-Za-z_][A-Za-z0-9_.]*)\s*(?::\s*("[^"]*"|[^;\n]*)\s*;?|\(((?:"[^"]*"|[^)"])*)\)\s*(\{|;)?))}
}

# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------
proc egeria::lib::text {path} {
  set handle [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  fconfigure $handle -translation auto -encoding utf-8
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  return [string map [list "\\\r\n" " " "\\\n" " "] $text]
}

# Parses statements from POS up to the closing brace of the enclosing
# group, or up to LIMIT. Returns {body next_pos}, where body holds the
# simple and complex attributes and the child groups.
proc egeria::lib::parse {text pos limit} {
  variable statement
  set attrs [dict create]
  set groups {}
  while {$pos < $limit} {
    if {![regexp -start $pos -indices $statement $text all close key value args open]} {
      if {[regexp -start $pos {\A\s*\Z} $text]} {
        break
      }
      set line [expr {[regexp -all \n [string range $text 0 $pos]] + 1}]
      error "Liberty syntax error near line $line: [string range $text $pos [expr {$pos + 40}]]"
    }
    set pos [expr {[lindex $all 1] + 1}]
    if {[lindex $close 0] >= 0} {
      return [list [dict create attrs $attrs groups $groups] $pos]
    }
    set name [string range $text {*}$key]
    if {[lindex $value 0] >= 0} {
      dict set attrs $name [unquote [string range $text {*}$value]]
    } elseif {[lindex $open 0] >= 0 && [string range $text {*}$open] eq "\{"} {
      lassign [parse $text $pos $limit] body pos
      dict set body type $name
      dict set body name [unquote [string range $text {*}$args]]
      lappend groups $body
    } else {
      dict set attrs $name [string range $text {*}$args]
    }
  }
  return [list [dict create attrs $attrs groups $groups] $pos]
}

proc egeria::lib::unquote {value} {
  return [string trim [string trim $value] \"]
}

# Opens a Liberty file once: units, templates and the place of every
# cell group. Cells are parsed on demand.
proc egeria::lib::open_library {path} {
  variable libraries
  if {[info exists libraries($path)]} {
    return $path
  }
  if {![file readable $path]} {
    error "Liberty $path cannot be read"
  }
  set text [text $path]

  set cells [dict create]
  foreach {match name} [regexp -all -indices -inline {(?:^|[^\w])cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text] {
    dict set cells [string range $text {*}$name] [expr {[lindex $match 1] + 1}]
  }
  if {![regexp -indices {library\s*\([^)]*\)\s*\{} $text head]} {
    error "Liberty $path has no library group"
  }
  set first [string length $text]
  dict for {name start} $cells {
    set first [expr {min($first, $start)}]
  }
  lassign [parse $text [expr {[lindex $head 1] + 1}] $first] header
  set attrs [dict get $header attrs]

  set time 1.0
  if {[dict exists $attrs time_unit]} {
    set time [time_scale [dict get $attrs time_unit] $path]
  }
  set cap 1.0
  if {[dict exists $attrs capacitive_load_unit]} {
    set cap [cap_scale [dict get $attrs capacitive_load_unit] $path]
  }
  set templates [dict create]
  foreach group [dict get $header groups] {
    if {[dict get $group type] eq "lu_table_template"} {
      dict set templates [dict get $group name] [dict get $group attrs]
    }
  }

  set libraries($path) [dict create text $text cells $cells attrs $attrs \
                            time $time cap $cap templates $templates parsed {}]
  return $path
}

proc egeria::lib::time_scale {unit path} {
  if {![regexp {^\s*([0-9.]+)\s*(ps|ns|us)\s*$} $unit -> value suffix]} {
    error "Liberty $path has an unsupported time_unit '$unit'"
  }
  return [expr {$value * [dict get {ps 1.0 ns 1000.0 us 1e6} $suffix]}]
}

proc egeria::lib::cap_scale {unit path} {
  set fields [split [string map {" " "" \" ""} $unit] ,]
  lassign $fields value suffix
  set suffix [string tolower $suffix]
  if {![string is double -strict $value] || $suffix ni {ff pf}} {
    error "Liberty $path has an unsupported capacitive_load_unit ($unit)"
  }
  return [expr {$value * [dict get {ff 1.0 pf 1000.0} $suffix]}]
}

proc egeria::lib::has_cell {path name} {
  variable libraries
  open_library $path
  return [dict exists [dict get $libraries($path) cells] $name]
}

proc egeria::lib::cell {path name} {
  variable libraries
  open_library $path
  set library $libraries($path)
  if {[dict exists $library parsed $name]} {
    return [dict get $library parsed $name]
  }
  if {![dict exists $library cells $name]} {
    error "Liberty $path has no cell $name"
  }
  set text [dict get $library text]
  lassign [parse $text [dict get $library cells $name] [string length $text]] body
  dict set libraries($path) parsed $name $body
  return $body
}

proc egeria::lib::attr {path name {default ""}} {
  variable libraries
  open_library $path
  set attrs [dict get $libraries($path) attrs]
  if {[dict exists $attrs $name]} {
    return [dict get $attrs $name]
  }
  return $default
}

proc egeria::lib::scale {path kind} {
  variable libraries
  open_library $path
  return [dict get $libraries($path) $kind]
}

# ------------------------------------------------------------------
# Pins and timing groups
# ------------------------------------------------------------------
# Returns a dict of pin name to pin group, buses and bundles flattened
# one level.
proc egeria::lib::pins {cell} {
  set pins [dict create]
  foreach group [dict get $cell groups] {
    set type [dict get $group type]
    if {$type eq "pin"} {
      foreach name [split [dict get $group name] ,] {
        dict set pins [unquote $name] $group
      }
    } elseif {$type in {bus bundle}} {
      foreach member [dict get $group groups] {
        if {[dict get $member type] eq "pin"} {
          dict set pins [unquote [dict get $member name]] $member
        }
      }
    }
  }
  return $pins
}

proc egeria::lib::pin_attr {pin name {default ""}} {
  if {[dict exists $pin attrs $name]} {
    return [dict get $pin attrs $name]
  }
  return $default
}

proc egeria::lib::timings {pin} {
  set timings {}
  foreach group [dict get $pin groups] {
    if {[dict get $group type] eq "timing"} {
      lappend timings $group
    }
  }
  return $timings
}

proc egeria::lib::child {group type} {
  foreach child [dict get $group groups] {
    if {[dict get $child type] eq $type} {
      return $child
    }
  }
  return ""
}

proc egeria::lib::numbers {text} {
  set values {}
  foreach item [split [string map {\" " " , " "} $text]] {
    if {$item eq ""} {
      continue
    }
    if {![string is double -strict $item]} {
      error "Liberty value '$item' is not a number"
    }
    lappend values [expr {double($item)}]
  }
  return $values
}

proc egeria::lib::variable_scale {path variable} {
  switch -glob -- $variable {
    *transition* { return [scale $path time] }
    *capacitance* { return [scale $path cap] }
    default { error "Liberty $path uses unsupported table variable $variable" }
  }
}

# Returns {variables indexes values} of a table group, values scaled to
# ps and the indexes to ps or fF, taking missing indexes from the
# template.
proc egeria::lib::table {path group} {
  variable libraries
  set template [dict get $group name]
  set attrs [dict get $group attrs]
  set values_text [pin_attr $group values]
  if {$values_text eq ""} {
    error "Liberty $path: table [dict get $group type] has no values"
  }
  set rows {}
  foreach {whole row} [regexp -all -inline {"([^"]*)"} $values_text] {
    lappend rows [numbers $row]
  }
  if {[llength $rows] == 0} {
    set rows [list [numbers $values_text]]
  }
  set time [scale $path time]
  set scaled {}
  foreach row $rows {
    set line {}
    foreach value $row {
      lappend line [expr {$value * $time}]
    }
    lappend scaled $line
  }

  if {$template eq "scalar"} {
    return [dict create variables {} indexes {} values $scaled]
  }
  set templates [dict get $libraries($path) templates]
  if {![dict exists $templates $template]} {
    error "Liberty $path: table template $template is not defined before the cells"
  }
  set definition [dict get $templates $template]
  set variables {}
  set indexes {}
  foreach number {1 2 3} {
    if {![dict exists $definition variable_$number]} {
      break
    }
    set variable [dict get $definition variable_$number]
    if {[dict exists $attrs index_$number]} {
      set index [numbers [dict get $attrs index_$number]]
    } elseif {[dict exists $definition index_$number]} {
      set index [numbers [dict get $definition index_$number]]
    } else {
      error "Liberty $path: table $template has no index_$number"
    }
    set factor [variable_scale $path $variable]
    set converted {}
    foreach value $index {
      lappend converted [expr {$value * $factor}]
    }
    lappend variables $variable
    lappend indexes $converted
  }
  return [dict create variables $variables indexes $indexes values $scaled]
}

# A table indexed by input slew alone, as {slew values}.
proc egeria::lib::slew_table {path group} {
  set table [table $path $group]
  set variables [dict get $table variables]
  set values [dict get $table values]
  if {[llength $variables] == 0} {
    return [list {0.0} [lindex $values 0]]
  }
  if {[llength $variables] != 1 || ![string match *transition* [lindex $variables 0]]} {
    error "Liberty $path: [dict get $group type] is indexed by {$variables}, not by input transition alone"
  }
  set flat [concat {*}$values]
  set slews [lindex [dict get $table indexes] 0]
  if {[llength $flat] != [llength $slews]} {
    error "Liberty $path: [dict get $group type] has [llength $flat] values for [llength $slews] slews"
  }
  return [list $slews $flat]
}

# A delay or transition table as {slews loads values}, values[i][j] at
# slews[i] and loads[j].
proc egeria::lib::load_table {path group} {
  set table [table $path $group]
  set variables [dict get $table variables]
  set values [dict get $table values]
  set indexes [dict get $table indexes]
  switch -glob -- [join $variables ,] {
    *transition,*capacitance {
      lassign $indexes slews loads
    }
    *capacitance,*transition {
      lassign $indexes loads slews
      set transposed {}
      for {set i 0} {$i < [llength $slews]} {incr i} {
        set line {}
        foreach row $values {
          lappend line [lindex $row $i]
        }
        lappend transposed $line
      }
      set values $transposed
    }
    *capacitance {
      set slews {0.0}
      set loads [lindex $indexes 0]
      set values [list [concat {*}$values]]
    }
    default {
      error "Liberty $path: [dict get $group type] is indexed by {$variables}, not by slew and load"
    }
  }
  if {[llength $values] != [llength $slews]} {
    error "Liberty $path: [dict get $group type] has [llength $values] rows for [llength $slews] slews"
  }
  foreach row $values {
    if {[llength $row] != [llength $loads]} {
      error "Liberty $path: [dict get $group type] has a row of [llength $row] values for [llength $loads] loads"
    }
  }
  return [list $slews $loads $values]
}

# The timing group on OUTPUT related to INPUT whose kind matches one of
# TYPES (an empty timing_type counts as combinational).
proc egeria::lib::arc {cell input output types} {
  set pins [pins $cell]
  if {![dict exists $pins $output]} {
    return ""
  }
  foreach timing [timings [dict get $pins $output]] {
    set related [split [string map {\" ""} [pin_attr $timing related_pin]]]
    set type [pin_attr $timing timing_type combinational]
    if {$input in $related && $type in $types} {
      return $timing
    }
  }
  return ""
}

# Cell capacitance of a pin in fF, with rise_capacitance as fallback.
proc egeria::lib::pin_cap {path pin} {
  foreach key {capacitance rise_capacitance} {
    set value [pin_attr $pin $key]
    if {$value ne ""} {
      return [expr {$value * [scale $path cap]}]
    }
  }
  return ""
}

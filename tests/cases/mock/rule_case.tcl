# ------------------------------------------------------------------
# rule_case.tcl: routing rule of the trunk nets on a mock database
# ------------------------------------------------------------------
# Prints for run_mock.py a NET line for every net of the change list
# with the rule it carries and the rule replay recorded for it, a LAYER
# line for every routing layer of each of those rules, and the count of
# rules in the database.

source $::env(EGERIA_TCL)/replay.tcl
read_db $::env(MOCK_ODB)
set block [ord::get_db_block]

set egeria::record_only 1
source $::env(MOCK_CHANGES)

# Nets
set rules {}
foreach name [lsort [dict keys [dict get $egeria::recorded nets]]] {
  set net [$block findNet $name]
  set rule none
  set recorded none
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    set rule [[$net getNonDefaultRule] getName]
    lappend rules $rule
  }
  if {$net ne "NULL"} {
    set property [odb::dbStringProperty_find $net egeria_rule]
    if {$property ne "NULL"} {
      set recorded [$property getValue]
      lappend rules $recorded
    }
  }
  puts "NET $name $rule $recorded"
}

# Spacing and width against the layer's own
foreach rule [lsort -unique $rules] {
  set ndr [$block findNonDefaultRule $rule]
  if {$ndr eq "NULL"} {
    puts "MISSING $rule"
    continue
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$ndr getLayerRule $layer]
    if {[$layer getType] ne "ROUTING" || $layer_rule eq "NULL"} {
      continue
    }
    puts [format "LAYER %s %s %.2f %.2f" $rule [$layer getName] \
              [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}] \
              [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]]
  }
}
puts "RULES [llength [$block getNonDefaultRules]]"

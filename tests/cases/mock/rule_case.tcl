# ------------------------------------------------------------------
# rule_case.tcl: routing rule of the trunk nets on a mock database
# ------------------------------------------------------------------
# Prints for run_mock.py a NET line for every net of the change list, a
# LAYER line for every routing layer of each rule they carry, and the
# count of rules in the database.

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
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    set rule [[$net getNonDefaultRule] getName]
    lappend rules $rule
  }
  puts "NET $name $rule"
}

# Spacing and width against the layer's own
foreach rule [lsort -unique $rules] {
  set ndr [$block findNonDefaultRule $rule]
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

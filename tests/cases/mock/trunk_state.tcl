# ------------------------------------------------------------------
# trunk_state.tcl: trunk cells, nets and corridors of a mock database
# ------------------------------------------------------------------
# Prints for run_mock.py a SITES line with the database's sites digest,
# and INST, NET and GUIDE lines for every object whose name carries the
# trunk prefix.

source $::env(EGERIA_TCL)/replay.tcl
read_db $::env(MOCK_ODB)
set block [ord::get_db_block]
set prefix $::env(MOCK_PREFIX)

puts "SITES [dict get [egeria::fp::digests [egeria::config]] sites]"

foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    puts [list INST [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
              [$inst getOrient] [$inst getPlacementStatus]]
  }
}

foreach net [$block getNets] {
  if {![string match $prefix* [$net getName]]} {
    continue
  }
  puts [list NET [$net getName] [lsort [lmap iterm [$net getITerms] {egeria::util::iterm_name $iterm}]]]
  set property [odb::dbStringProperty_find $net egeria_guide]
  if {$property ne "NULL"} {
    puts [list GUIDE [$net getName] [$property getValue]]
  }
}

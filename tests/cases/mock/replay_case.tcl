# ------------------------------------------------------------------
# replay_case.tcl: replays one change list on a mock database
# ------------------------------------------------------------------
# Prints REPLAY, EDITS and PLACEMENT lines for run_mock.py to read.

source $::env(EGERIA_TCL)/replay.tcl
read_db $::env(MOCK_ODB)
set block [ord::get_db_block]

proc state {block} {
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines [list [$inst getName] [$inst getLocation] [$inst getOrient] \
                       [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  foreach net [$block getNets] {
    lappend lines [list [$net getName] [lsort [lmap iterm [$net getITerms] {egeria::util::iterm_name $iterm}]] \
                       [$net isDoNotTouch] [llength [$net getGuides]]]
  }
  return [lsort $lines]
}

set before [state $block]
if {[catch {source $::env(MOCK_CHANGES)} message]} {
  puts "REPLAY rejected: $message"
} else {
  puts "REPLAY applied"
}
puts "EDITS [expr {[state $block] eq $before ? "none" : "made"}]"

if {[info exists ::env(MOCK_OUT)] && $::env(MOCK_OUT) ne ""} {
  if {[catch {check_placement -verbose} message]} {
    puts "PLACEMENT illegal: $message"
  } else {
    puts "PLACEMENT legal"
  }
  write_db $::env(MOCK_OUT)
}

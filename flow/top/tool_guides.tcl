# ------------------------------------------------------------------
# tool_guides.tcl: trunk corridors and rule after global routing
# ------------------------------------------------------------------

# The global router has no per-net corridor, so replay stores each trunk
# net's corridor as a property, and it replaces the net's guides here,
# after global routing and before the detailed router reads them.
source $::env(TOP_REPLAY_TCL)
egeria::apply_guides

# The trunk rule waits until now, because the global router cannot reach
# some partition pins with it and its trunk routes are discarded above.
egeria::apply_rule

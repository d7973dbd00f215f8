# ------------------------------------------------------------------
# tool_guides.tcl: trunk corridors in place of global-route guides
# ------------------------------------------------------------------

# The global router has no per-net corridor, so replay stores each trunk
# net's corridor as a property, and it replaces the net's guides here,
# after global routing and before the detailed router reads them.
source $::env(TOP_REPLAY_TCL)
egeria::apply_guides

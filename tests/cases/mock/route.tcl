# ------------------------------------------------------------------
# route.tcl: global and detailed routing of a mock database
# ------------------------------------------------------------------

set_thread_count 2
source $::env(EGERIA_TCL)/replay.tcl
read_db $::env(MOCK_IN)

set_routing_layers -signal M2-M7 -clock M5-M6
global_route

# Detailed routing follows the planned corridors of the trunk nets,
# with the rule that replay held back from global routing.
egeria::apply_guides
egeria::apply_rule
detailed_route -droute_end_iter 10
write_db $::env(MOCK_OUT)

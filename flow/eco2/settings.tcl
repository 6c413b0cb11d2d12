# Placid-GCAL release 1.2 ECO settings

# changed wiring
# The change is routed between M2 and M4, reaching the cells' M1 pins through V1; M5, M6, V4 and V5 stay as
# release 1.1 drew them.
set eco2(bottom_layer) M2
set eco2(top_layer) M4
set eco2(end_iteration) 64
set eco2(time_limit) 1800

# A start net with more pins than this keeps its wires and gets a branch to its new pins.
set eco2(reroute_pins) 6

# Rounds of routing again the nets that the router left with violations.
set eco2(repair_rounds) 3
set eco2(repair_reach) 3.0

# The cells' Liberty limit of transition, in ps, which the check of the spliced layout holds the changed nets to.
set eco2(slew_limit) 320

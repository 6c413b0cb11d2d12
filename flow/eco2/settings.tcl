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

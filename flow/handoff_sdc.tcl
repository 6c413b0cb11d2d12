# Placid-GCAL hand-off constraints

set ::env(GCAL_CORNERS) ss
source flow/backend_common.tcl
set build $::env(GCAL_BUILD)
set mode $::env(GCAL_MODE)
set out $::env(GCAL_SDC_OUT)
read_db $build/final.odb
read_spef $build/final_ss.spef

# resolve the port budgets on the routed tree
# The committed constraints count the port budgets from the register that stands nearest the mean clock
# arrival, which a procedure of the sign-off command finds on the built tree. The written copy names that
# register's clock pin as the reference, so it reads without that procedure.
set ::clock_tree_built 1
read_sdc constraints/gcal_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out
puts "handoff: wrote $out from constraints/gcal_$mode.sdc"

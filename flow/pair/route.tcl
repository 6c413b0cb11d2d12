# Placid-GCAL pair routing

source flow/pair/common.tcl
source tools/pair_hooks.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $pair(sdc)
set_wire_values
set_propagated_clock [all_clocks]
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
file delete $build/reports/route.rpt

# route on gcells
foreach {layer share} $grt(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_corners grt

# route on the tracks
# Signals stay on M2 to M6, below the chip grid.
route_in_detail $floorplan(min_layer) $floorplan(max_layer) $drt(end_iteration) $drt(time_limit) \
    $build/reports/drt_violations.rpt

# save
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def
puts "route: done"

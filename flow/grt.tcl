# Placid-GCAL global route

source flow/backend_common.tcl
set build $::env(GCAL_BUILD)
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
if {[info exists cts(estimate_rules)]} {
    source tools/backend_hooks.tcl
    estimate_from_rules $design(platform)/$cts(estimate_rules)
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $cts(dont_use)
file delete $build/reports/grt.rpt

# route on gcells
# M2 and M3 lose part of their capacity to the rails, the cell pins and the SRAM pin fields.
foreach {layer share} $grt(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_corners grt_routed

# repair on the routed wires
# Repairs run inside an incremental session, so that the moved and new cells get routes of their own.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt(setup_margin)
repair_timing -hold -hold_margin $grt(hold_margin)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# repair antennas
# The kit's LEF gives no antenna rules, so this normally finds nothing. It stays, so that a kit with rules
# gets its repair here.
set antennas [check_antennas -report_file $build/reports/grt_antenna.rpt]
puts "grt: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    global_route -start_incremental
    repair_antennas -ratio_margin $grt(antenna_margin)
    detailed_placement
    global_route -end_incremental
    puts "grt: [check_antennas] antenna violations after repair"
}
check_placement
global_connect
estimate_parasitics -global_routing
report_corners grt

# save
write_db $build/grt.odb
write_def $build/grt.def
write_guides $build/grt.guide
puts "grt: done"

# Placid-GCAL detailed route

source flow/backend_common.tcl
set build $::env(GCAL_BUILD)
read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
file delete $build/reports/drt.rpt

# route on the tracks
# M7 over the macro belongs to the chip, so the router stops at M6. The wall-clock limit stops a route that
# does not close, with its violations left in the report.
detailed_route -bottom_routing_layer $floorplan(min_layer) -top_routing_layer $floorplan(max_layer) \
    -droute_end_iter $drt(end_iteration) -droute_time_limit $drt(time_limit) \
    -output_drc $build/reports/drt_violations.rpt -verbose 1

# save
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/drt.odb
write_def $build/drt.def

# count what is left
set violations [detailed_route -check_only -output_drc $build/reports/drt_check.rpt -verbose 0]
puts "drt: $violations router violations"
puts "drt: [check_antennas -report_file $build/reports/drt_antenna.rpt] antenna violations"

# time the routed wires
extract_parasitics -for_timing -ext_model_file $design(platform)/$finish(rules)
report_corners drt
puts "drt: done"

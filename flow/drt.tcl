# Placid-GCAL detailed route

source flow/backend_common.tcl
source tools/backend_hooks.tcl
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
route_in_detail $floorplan(min_layer) $floorplan(max_layer) $drt(end_iteration) $drt(time_limit) \
    $build/reports/drt_violations.rpt

# save
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/drt.odb
write_def $build/drt.def

# count what is left
# The checker also reads the supply straps against the routing keep-outs at the abutting edges.
drt::check_drc -output_file $build/reports/drt_check.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [set file [open $build/reports/drt_check.rpt]]]]]
close $file
puts "drt: $markers markers from the rule check"
puts "drt: [check_antennas -report_file $build/reports/drt_antenna.rpt] antenna violations"

# time the routed wires
extract_for_timing $design(platform)/$finish(rules)
report_corners drt
puts "drt: done"

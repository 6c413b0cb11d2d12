# Placid-GCAL routed ECO

source flow/backend_common.tcl
source tools/backend_hooks.tcl
set build $::env(GCAL_BUILD)
read_db $build/drt.odb
set ::clock_tree_built 1
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $cts(dont_use)
file delete $build/reports/eco.rpt

# find the violations of the loaded constraints
proc failing {sides {prefix ""}} {
    foreach corner $::corners(loaded) {
        foreach side $sides {
            if {[sta::worst_slack -$side -scene $prefix$corner] < 0} { return 1 }
        }
    }
    return 0
}

# repair and route the touched nets
# Only cells that the repair adds or resizes move. Their nets lose their wires and are routed again from
# fresh guides, the rest keep theirs.
proc repair_routed {sides} {
    global_route -start_incremental
    if {"max" in $sides} { repair_timing -setup -setup_margin $::eco(setup_margin) }
    if {"min" in $sides} { repair_timing -hold -hold_margin $::eco(hold_margin) }
    detailed_placement
    global_route -end_incremental
    global_connect
    route_in_detail $::floorplan(min_layer) $::floorplan(max_layer) $::drt(end_iteration) $::eco(time_limit) \
        $::build/reports/eco_violations.rpt
}

# repair the flow constraints
extract_for_timing $design(platform)/$finish(rules)
report_corners eco_routed
if {[failing {max min}]} {
    repair_routed {max min}
} else {
    puts "eco: no violations of the flow constraints"
}

# repair hold in scan shift
# The flow constraints drop the hold checks of the scan ports, which carry no data in functional mode. The
# shift mode times them against their chain's clock, so its hold misses at the scan ports are repaired here,
# with the shift constraints alone loaded.
read_sdc -mode shift $eco(shift_sdc)
set_propagated_clock [all_clocks]
extract_for_timing $design(platform)/$finish(rules)
report_corners eco_shift
if {[failing min]} {
    repair_routed min
    extract_for_timing $design(platform)/$finish(rules)
    report_corners eco_shift_repaired
} else {
    puts "eco: no hold violations in scan shift"
}

# save
write_db $build/eco.odb
write_def $build/eco.def

# time the result with the flow constraints
read_sdc -mode flow $synth(sdc)
foreach corner $corners(loaded) {
    define_scene flow_$corner -mode flow -liberty $corners(libraries,$corner)
}
set_propagated_clock [all_clocks]
extract_for_timing $design(platform)/$finish(rules)

# repair setup again after the shift repair
# A hold buffer that the shift repair puts on a register's output can also delay its functional path, such
# as a stream output whose register feeds a scan input too. A level that sets eco(setup_after_shift)
# repairs setup once more, in both modes, where the flow constraints now fail, and saves again.
if {[info exists eco(setup_after_shift)] && [failing max flow_]} {
    repair_routed max
    extract_for_timing $design(platform)/$finish(rules)
    report_corners eco_setup_repaired flow_
    write_db $build/eco.odb
    write_def $build/eco.def
}
report_corners eco flow_
puts "eco: done"

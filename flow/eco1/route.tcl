# Placid-GCAL ECO repair and route

source flow/backend_common.tcl
source tools/backend_hooks.tcl
source flow/eco1/settings.tcl
set build $::env(GCAL_BUILD)
read_db $build/place.odb
source $build/cones.tcl
set ::clock_tree_built 1
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $cts(dont_use)
file delete $build/reports/route.rpt
set block [ord::get_db_block]

# sort the cells into start cells and new ones
set fresh {}
set start_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $eco1(prefix)* $name] || [string match spare_* $name] || $name in $eco1_registers} {
        lappend fresh $inst
    } else {
        lappend start_cells $inst
    }
}
puts "route: [llength $start_cells] start cells held, [llength $fresh] new and spare cells"

# hold the start cells and their nets
# Repairs may add buffers and resize new cells only, and buffer only the nets that the change touched, so no
# start cell changes or moves and no other start net changes. The hold is set after the changed nets are
# touched, since a held cell's pins cannot be cut.
set start_status [dict create]
foreach inst $start_cells { dict set start_status [$inst getName] [$inst getPlacementStatus] }
proc hold_start_cells {held} {
    foreach inst $::start_cells {
        set status [dict get $::start_status [$inst getName]]
        if {$held && $status eq "PLACED"} { set status FIRM }
        $inst setPlacementStatus $status
    }
}
proc hold_start {flag} {
    foreach inst $::start_cells { $inst setDoNotTouch $flag }
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $::changed [$net getName]]} { $net setDoNotTouch $flag }
    }
}

# find the violations of the loaded constraints
proc failing {sides} {
    foreach corner $::corners(loaded) {
        foreach side $sides {
            if {[sta::worst_slack -$side -scene $corner] < 0} { return 1 }
        }
    }
    return 0
}

# list the changed nets
# Every net on a new cell, and every start net that lost a pin in the earlier stages.
set changed [dict create]
foreach inst $fresh {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getName] 1 }
    }
}
foreach file [glob $build/reports/lost_pins_*.txt] {
    set list [open $file]
    foreach name [split [string trim [read $list]] \n] { if {$name ne ""} { dict set changed $name 1 } }
    close $list
}

# touch the changed nets
# The router's incremental session removes the wires of the nets whose pins change in it and routes them
# again, so each changed net is cut from one pin and joined again.
proc touch_changed_nets {} {
    set touched 0
    foreach name [dict keys $::changed] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "route: changed net $name is gone" }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
        incr touched
    }
    return $touched
}

# route the changed nets
global_route -start_incremental
puts "route: [touch_changed_nets] changed nets to route"
global_route -end_incremental
global_connect
route_in_detail $floorplan(min_layer) $floorplan(max_layer) $drt(end_iteration) $eco(time_limit) \
    $build/reports/route_violations.rpt
extract_for_timing $design(platform)/$finish(rules)
report_corners route_routed

# repair what the change broke and route the repair
proc repair_routed {sides} {
    hold_start 1
    global_route -start_incremental
    if {"max" in $sides} { repair_timing -setup -setup_margin $::eco(setup_margin) }
    if {"min" in $sides} { repair_timing -hold -hold_margin $::eco(hold_margin) }
    hold_start_cells 1
    detailed_placement
    hold_start_cells 0
    global_route -end_incremental
    global_connect
    route_in_detail $::floorplan(min_layer) $::floorplan(max_layer) $::drt(end_iteration) $::eco(time_limit) \
        $::build/reports/route_repair_violations.rpt
    hold_start 0
}
if {[failing {max min}]} {
    repair_routed {max min}
    extract_for_timing $design(platform)/$finish(rules)
    report_corners route_repaired
} else {
    puts "route: no violations of the flow constraints"
}

# repair hold in scan shift
# As in the frozen flow, the scan paths are timed with the shift constraints alone loaded.
read_sdc -mode shift $eco(shift_sdc)
set_propagated_clock [all_clocks]
extract_for_timing $design(platform)/$finish(rules)
report_corners route_shift
if {[failing min]} {
    repair_routed min
    extract_for_timing $design(platform)/$finish(rules)
    report_corners route_shift_repaired
} else {
    puts "route: no hold violations in scan shift"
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
report_corners route flow_
puts "route: done"

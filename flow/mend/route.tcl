# Placid-GCAL APB reset mend repair and route

source flow/backend_common.tcl
source tools/backend_hooks.tcl
source flow/mend/settings.tcl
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
    if {[string match $mend(prefix)* $name] || $name in $mend_registers} {
        lappend fresh $inst
    } else {
        lappend start_cells $inst
    }
}
puts "route: [llength $start_cells] start cells held, [llength $fresh] new cells"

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
# Release the hold back to each start cell's and net's own flag, which the spare cells of a start set.
set start_touch [dict create]
foreach inst $start_cells { dict set start_touch [$inst getName] [$inst isDoNotTouch] }
set net_touch [dict create]
foreach net [$block getNets] { dict set net_touch [$net getName] [$net isDoNotTouch] }
proc hold_start {flag} {
    foreach inst $::start_cells {
        $inst setDoNotTouch [expr {$flag ? 1 : [dict get $::start_touch [$inst getName]]}]
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $::changed [$net getName]]} continue
        set own [expr {[dict exists $::net_touch [$net getName]] ? [dict get $::net_touch [$net getName]] : 0}]
        $net setDoNotTouch [expr {$flag ? 1 : $own}]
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

# find the start nets whose new loads slow a failing start path
# The new cones take some start signals straight from their drivers. Where a start load of such a net misses
# setup, the new loads go behind a buffer of their own in the repair, so that the start driver sees one pin
# in their place. The start path is held and cannot be repaired otherwise.
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc slow_shared_nets {} {
    set found {}
    foreach name [dict keys $::changed] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set new_loads {}
        set new_iterms {}
        set start_slack 1e9
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin "[escaped [$inst getName]]/[[$iterm getMTerm] getName]"
            if {[dict exists $::start_status [$inst getName]]} {
                set start_slack [expr {min($start_slack, [get_property [get_pins $pin] slack_max])}]
            } else {
                lappend new_loads $pin
                lappend new_iterms $iterm
            }
        }
        if {[llength $new_loads] && $start_slack < 0} { lappend found [list $name $new_loads $new_iterms] }
    }
    return $found
}
set shared_nets [slow_shared_nets]
puts "route: [llength $shared_nets] start nets whose new loads slow a failing start path"

# repair what the change broke and route the repair
proc isolate_new_loads {} {
    foreach entry $::shared_nets {
        lassign $entry name pins iterms
        insert_buffer -buffer_cell $::mend(isolate_buffer) -load_pins [get_pins $pins] -buffer_name mend_isolate \
            -net_name mend_isolate
        set buffered [[lindex $iterms 0] getNet]
        dict set ::changed [$buffered getName] 1
        puts "route: [llength $pins] new loads of $name moved to [$buffered getName]"
    }
}
proc repair_routed {sides} {
    hold_start 1
    global_route -start_incremental
    if {"max" in $sides} { isolate_new_loads }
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

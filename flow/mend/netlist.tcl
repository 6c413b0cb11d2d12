# Placid-GCAL APB reset mend netlist change

source flow/libraries.tcl
source flow/mend/settings.tcl
set build $::env(GCAL_BUILD)
set start $::env(GCAL_START)
read_db $start
source $build/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports
set log [open $build/reports/netlist.rpt w]
proc note {text} {
    puts "netlist: $text"
    puts $::log $text
}

# take out the fill
# A start that was filled gets its fill again in the finish stage, around the new cells.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
}
remove_fillers
note "$fill fill cells removed"

# restore the supply connection rules
# A start read from a DEF has none, and the finish stage ties the new fill to the supplies by them.
if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    note "supply connection rules restored"
}

# restore the routing keep-outs at the abutting edges
# The finish stage drops them, so a start taken after it has none. As in the power grid stage, each routing
# layer gets a strip along the west and east edges, clear of the pins and straps that lie on the edge, so that
# no new wire comes nearer the edge than the start's wires.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set edge_keepouts 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} { incr edge_keepouts }
}
if {$edge_keepouts == 0} {
    set keepout [expr {round($floorplan(edge_keepout) * [$tech getDbUnitsPerMicron])}]
    for {set level 1} {$level <= [[$tech findLayer $floorplan(max_layer)] getRoutingLevel]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set busy {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $layer} { lappend busy [$box yMin] [$box yMax] }
                }
            }
        }
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] eq $layer && ([$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax])} {
                        lappend busy [$box yMin] [$box yMax]
                    }
                }
            }
        }
        set clear [expr {[$layer getSpacing] + $keepout}]
        set spans {}
        foreach {low high} $busy { lappend spans [list [expr {$low - $clear}] [expr {$high + $clear}]] }
        set at [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $at} {
                odb::dbObstruction_create $block $layer [$die xMin] $at [expr {[$die xMin] + $keepout}] $low
                odb::dbObstruction_create $block $layer [expr {[$die xMax] - $keepout}] $at [$die xMax] $low
                incr edge_keepouts 2
            }
            set at [expr {max($at, $high)}]
        }
        if {$at < [$die yMax]} {
            odb::dbObstruction_create $block $layer [$die xMin] $at [expr {[$die xMin] + $keepout}] [$die yMax]
            odb::dbObstruction_create $block $layer [expr {[$die xMax] - $keepout}] $at [$die xMax] [$die yMax]
            incr edge_keepouts 2
        }
    }
    note "$edge_keepouts edge keep-outs restored"
} else {
    note "$edge_keepouts edge keep-outs in the start"
}

# count the start cells, taps aside
set start_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr start_cells }
}
note "start $start, $start_cells standard cells"

# find a net of the start netlist by its driver
# A port that has a port buffer is taken at the buffer's output.
proc start_net {kind args} {
    global block
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} { error "netlist: no port [lindex $args 0]" }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] != 1} { return $net }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { return $net }
        return [[$buffer findITerm Y] getNet]
    }
    lassign $args name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "netlist: no start cell $name" }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "${::mend(prefix)}${name}_$pin"] }
    return [$iterm getNet]
}

# Return the named ECO net, made on first use.
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# cut the changed endpoints from their old cones
# A port's endpoint is the input of its port buffer, so the buffer beside the pin stays.
set old_nets {}
set endpoint_pins {}
foreach endpoint $mend_endpoints {
    lassign $endpoint kind name net_name
    if {$kind eq "register"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "netlist: no start register $name" }
        set iterm [$inst findITerm D]
    } else {
        set net [[$block findBTerm $name] getNet]
        set drivers [lmap candidate [$net getITerms] { expr {[$candidate isOutputSignal] ? $candidate : [continue]} }]
        set buffer [[lindex $drivers 0] getInst]
        if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "netlist: port $name is not driven by a port buffer"
        }
        set iterm [$buffer findITerm A]
    }
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    lappend endpoint_pins [list $iterm $net_name]
}
note "[llength $mend_endpoints] changed endpoints cut from their cones"

# remove what drives nothing any more
# A gate goes once none of its outputs has a load or a port. Registers, macros and port buffers stay, so the
# sweep ends at the cones' registers and ports, and the new cones take the port buffers' outputs.
set removed {}
set swept_inputs {}
set work $old_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set driver [lindex $drivers 0]
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [set other [$iterm getNet]] eq "NULL"} continue
        if {[llength [$other getBTerms]]} { set busy 1 }
        foreach load [$other getITerms] { if {[$load isInputSignal]} { set busy 1 } }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [set other [$iterm getNet]] ne "NULL" && [llength [$other getBTerms]]} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs { odb::dbNet_destroy $output }
    lappend work {*}$inputs
    lappend swept_inputs {*}$inputs
}
note "[llength $removed] cells of the old cones removed"

# list the surviving start nets that lost a pin, for the route stage
set lost [open $build/reports/lost_pins_netlist.txt w]
foreach name [lsort -unique [concat $old_nets $swept_inputs]] {
    if {[$block findNet $name] ne "NULL"} { puts $lost $name }
}
close $lost
set list [open $build/reports/removed.txt w]
foreach cell [lsort -index 0 $removed] { puts $list [join $cell " "] }
close $list

# add the new registers and gates
# Registers keep their names from the patched netlist and take their scan twins, as in the frozen flow.
set twins [dict create {*}$scan(swap)]
# A new register's scan enable joins the net that feeds its clock sibling's, a start scan register of the same
# clock, behind the port buffer and the enable's tree, so that no new pin loads the scan_en port itself.
set scan_enable [dict create]
foreach clock $mend_clocks {
    lassign $clock name sibling source
    set sibling_inst [$block findInst $sibling]
    if {$sibling_inst eq "NULL"} { error "netlist: no clock sibling $sibling for $name" }
    set se [$sibling_inst findITerm SE]
    if {$se eq "NULL" || [$se getNet] eq "NULL"} { error "netlist: clock sibling $sibling of $name has no scan enable" }
    set se_net [$se getNet]
    if {[$se_net getBTerms] ne ""} { error "netlist: the scan enable of $sibling is the port net [$se_net getName]" }
    dict set scan_enable $name $se_net
}
set added {}
foreach cell $mend_cells {
    lassign $cell name master_name
    if {[$block findInst $name] ne "NULL"} { error "netlist: $name is already in the start netlist" }
    if {$name in $mend_registers} {
        regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> kind flavour
        if {![dict exists $twins $kind]} { error "netlist: $master_name of $name has no scan twin" }
        set master_name [dict get $twins $kind]_ASAP7_75t_$flavour
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "netlist: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$name in $mend_registers} {
        if {![dict exists $scan_enable $name]} { error "netlist: new register $name has no clock sibling" }
        [$inst findITerm SE] connect [dict get $scan_enable $name]
    }
    lappend added $name
}
foreach connection $mend_pins {
    lassign $connection name pin kind
    set inst [$block findInst $name]
    if {$kind eq "new"} {
        set net [new_net [lindex $connection 3]]
    } else {
        set net [start_net $kind {*}[lrange $connection 3 end]]
    }
    [$inst findITerm $pin] connect $net
}
foreach endpoint $endpoint_pins {
    lassign $endpoint iterm net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "netlist: endpoint net $net_name was not made" }
    $iterm connect $net
}
note "[llength $mend_cells] cells added, [llength $mend_registers] of them registers"

# join the new registers to the clock tree
# Each takes the clock net of a start register on the same clock, so that it sits on an existing leaf of the
# tree, behind the same gating, if any.
foreach clock $mend_clocks {
    lassign $clock name sibling source
    set net [[[$block findInst $sibling] findITerm CLK] getNet]
    if {$net eq "NULL"} { error "netlist: $sibling has no clock" }
    [[$block findInst $name] findITerm CLK] connect $net
    note "clock: $name on [$net getName], with $sibling ($source)"
}

# connect the supplies
global_connect

# save
write_db $build/netlist.odb
note "written $build/netlist.odb"
close $log
puts "netlist: done"

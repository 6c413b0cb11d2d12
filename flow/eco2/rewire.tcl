# Placid-GCAL release 1.2 rewiring of the spare cells

source flow/settings.tcl
source flow/eco2/settings.tcl
set build $::env(GCAL_BUILD)
read_db $::env(GCAL_START)
source $build/map.tcl
set block [ord::get_db_block]
file mkdir $build/reports

# take the mapped spares off the tie nets
# A dont_touch cell's pins cannot be moved, so each spare is released for the change and held again after it.
set used {}
foreach spare $eco2_spares {
    lassign $spare name kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "rewire: no spare $name" }
    if {![string match ${kind}x* [[$inst getMaster] getName]]} { error "rewire: $name is no $kind" }
    $inst setDoNotTouch 0
    lappend used $inst
}

# connect the spares and the endpoints
set lost [dict create]
set gained [dict create]
set created [dict create]
proc join_pin {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "rewire: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "rewire: no pin $name/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::lost [$old getName] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        dict set ::created $net_name 1
    } elseif {![dict exists $::created $net_name]} {
        dict lappend ::gained $net_name "$name/$pin"
    }
    $iterm connect $net
}
foreach connection $eco2_pins { join_pin {*}$connection }
foreach connection $eco2_endpoints { join_pin {*}$connection }
foreach inst $used { $inst setDoNotTouch 1 }
puts "rewire: [llength $used] spares, [llength $eco2_pins] spare pins and [llength $eco2_endpoints] endpoints connected"

# sort the changed nets
# A net that loses a pin is routed again on the lower layers, and so is a small one that only gains pins. A
# start net with wires above them, or with many pins, keeps its wires and gets a branch to its new pins. A
# group's tie net with wires above them is routed again too, and joined to those wires, kept as drawn.
set top_layer [[[ord::get_db_tech] findLayer $eco2(top_layer)] getRoutingLevel]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc highest_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set level 0
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$::shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}
set list [open $build/reports/changed_nets.txt w]
foreach name [lsort [dict keys $created]] { puts $list "new $name" }
set rerouted 0
set tapped 0
foreach name [lsort [concat [dict keys $lost] [dict keys $gained]]] {
    if {[info exists done($name)]} continue
    set done($name) 1
    set net [$block findNet $name]
    set level [highest_level $net]
    if {[string match spare_*_low $name] && $level > $top_layer && ![dict exists $gained $name]} {
        odb::dbWire_destroy [$net getWire]
        puts $list "rerouted $name"
        puts $list "skeleton $name"
        incr rerouted
    } elseif {$level <= $top_layer && ([dict exists $lost $name] || [llength [$net getITerms]] <= $eco2(reroute_pins))} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $list "rerouted $name"
        incr rerouted
    } elseif {[dict exists $lost $name]} {
        error "rewire: $name loses a pin and has wires above $eco2(top_layer)"
    } else {
        puts $list "tapped $name [join [lsort -unique [dict get $gained $name]]]"
        incr tapped
    }
}
close $list
puts "rewire: [dict size $created] new nets, $rerouted nets to route again, $tapped nets to branch"

# save
write_db $build/rewire.odb
write_def $build/rewire.def
puts "rewire: done"

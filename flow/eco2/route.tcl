# Placid-GCAL release 1.2 routing of the changed nets

source flow/settings.tcl
source flow/eco2/settings.tcl
source tools/backend_hooks.tcl
set build $::env(GCAL_BUILD)
set platform $design(platform)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram $design(rams) { read_lef $platform/lef/$ram.lef }
read_def $build/rewire.def
set block [ord::get_db_block]

# read the changed nets
set route {}
set taps {}
set list [open $build/reports/changed_nets.txt]
foreach line [split [string trim [read $list]] \n] {
    set kind [lindex $line 0]
    if {$kind eq "tapped"} {
        lappend taps [lrange $line 1 end]
    } elseif {$kind in {new rerouted}} {
        lappend route [lindex $line 1]
    } else {
        error "route: unparsed line '$line'"
    }
}
close $list

# branch nets
# This session routes each branch as a net of its own, from the new pins to the widest pin of the start net,
# whose shape leaves most room beside the start net's own via. The splice stage then adds the branch to the
# start net, whose wires stay as they are.
proc pin_area {iterm} {
    set area 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] { set area [expr {$area + [$box getDX] * [$box getDY]}] }
    }
    return $area
}
set branches [open $build/reports/branches.txt w]
foreach tap $taps {
    set sinks [lassign $tap name]
    set net [$block findNet $name]
    set pins {}
    foreach sink $sinks {
        regexp {^(.*)/([^/]+)$} $sink -> cell pin
        lappend pins [[$block findInst $cell] findITerm $pin]
    }
    set nearest ""
    set widest 0
    foreach iterm [$net getITerms] {
        if {$iterm in $pins || [[[$iterm getInst] getMaster] isBlock]} continue
        set area [pin_area $iterm]
        if {$area > $widest} {
            set widest $area
            set nearest $iterm
        }
    }
    if {$nearest eq ""} { error "route: $name has no pin for a branch" }
    set branch [odb::dbNet_create $block eco2_branch_$name]
    foreach iterm [concat $pins [list $nearest]] {
        $iterm disconnect
        $iterm connect $branch
    }
    puts $branches "eco2_branch_$name $name [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
    lappend route eco2_branch_$name
}
close $branches
puts "route: [llength $route] nets to route, [llength $taps] of them branches"

# hold every other net
# Its wires become special shapes, which the router keeps clear of and never redraws.
set routed [dict create]
foreach name $route { dict set routed $name 1 }
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held"

# route the changed nets on the lower layers
set_routing_layers -signal $eco2(bottom_layer)-$eco2(top_layer)
global_route -allow_congestion -verbose
route_in_detail $eco2(bottom_layer) $eco2(top_layer) $eco2(end_iteration) $eco2(time_limit) \
    $build/reports/route_violations.rpt
write_def $build/route_scratch.def
puts "route: done"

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
    } elseif {$kind ne "skeleton"} {
        error "route: unparsed line '$line'"
    }
}
close $list

# upper wires of the tie nets routed again
# Each such net keeps its wires above the lower layers, with the pieces stacked under them, as its own fixed
# shapes, and a pin at the foot of each stack, so that the router joins the new wiring there. The pins exist
# in this session alone.
set tech [ord::get_db_tech]
set list [open $build/reports/skeletons.txt]
foreach line [split [string trim [read $list]] \n] {
    set kind [lindex $line 0]
    if {$kind eq "net"} {
        set net [$block findNet [lindex $line 1]]
        set shapes [odb::dbSWire_create $net ROUTED]
        set island 0
    } elseif {$kind eq "pin"} {
        set bterm [odb::dbBTerm_create $net "eco2_hold_[$net getName]_[incr island]"]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
    } elseif {$kind eq "box"} {
        lassign $line kind layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    } elseif {$kind eq "rect"} {
        lassign $line kind layer x1 y1 x2 y2
        odb::dbSBox_create $shapes [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    } elseif {$kind eq "via"} {
        lassign $line kind name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} { set via [$block findVia $name] }
        if {$via eq "NULL"} { error "route: no via $name" }
        odb::dbSBox_create $shapes $via $x $y NONE
    }
}
close $list

# branch nets
# This session routes each branch as a net of its own, from the new pins to the nearest pin of the start net
# among those at least half as wide as its widest, whose shapes leave room beside the start net's own via. The splice stage then adds the branch to the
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
    set widest 0
    foreach iterm [$net getITerms] {
        if {$iterm ni $pins && ![[[$iterm getInst] getMaster] isBlock]} { set widest [expr {max($widest, [pin_area $iterm])}] }
    }
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px / double([llength $pins])}]
        set y [expr {$y + $py / double([llength $pins])}]
    }
    set nearest ""
    set distance 1e18
    foreach iterm [$net getITerms] {
        if {$iterm in $pins || [[[$iterm getInst] getMaster] isBlock] || [pin_area $iterm] < $widest / 2} continue
        lassign [$iterm getAvgXY] found px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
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

file delete {*}[glob -nocomplain $build/route_scratch_*.def]
set rounds [open $build/reports/route_rounds.txt w]

# hold every other net
# Its wires become special shapes, which the router keeps clear of and never redraws.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $::shapes begin $wire
        while {[$::shapes next $::shape]} {
            if {[$::shape isVia]} {
                lassign [$::shape getViaXY] x y
                set via [$::shape getTechVia]
                if {$via eq "NULL"} { set via [$::shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
                    [$::shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
set routed [dict create]
foreach name $route { dict set routed $name 1 }
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    hold $net
    incr held
}
puts "route: $held nets held"

# route the changed nets on the lower layers
set_routing_layers -signal $eco2(bottom_layer)-$eco2(top_layer)
global_route -allow_congestion -verbose
route_in_detail $eco2(bottom_layer) $eco2(top_layer) $eco2(end_iteration) $eco2(time_limit) \
    $build/reports/route_violations.rpt
write_def $build/route_scratch_0.def
puts $rounds $build/route_scratch_0.def

# route again the nets that the router left with violations
# Each round holds every net that is clean and routes the others, and the changed nets with a pin near them,
# once more from scratch. A violation between
# a start net and its own branch, at the pin where the branch joins it, is no violation once the two are one
# net, so it starts no round.
set branch_of [dict create]
foreach tap $taps { dict set branch_of eco2_branch_[lindex $tap 0] [lindex $tap 0] }
for {set round 1} {$round <= $eco2(repair_rounds)} {incr round} {
    set listing [open $build/reports/route_violations.rpt]
    set failing [dict create]
    set text [read $listing]
    set spots [regexp -all -inline -line {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
    foreach {match names} [regexp -all -inline -line {srcs: (.*)$} $text] {
        set nets [lmap item $names { string range $item 4 end }]
        set joint 0
        foreach name $nets {
            if {[dict exists $branch_of $name] && ([dict get $branch_of $name] in $nets || [llength $nets] == 1)} {
                set joint 1
            }
        }
        if {$joint} continue
        foreach name $nets {
            if {[dict exists $routed $name]} { dict set failing $name 1 }
        }
    }
    close $listing
    # Nets of the change with a pin near a violation are routed again with it, to give the router room.
    if {[dict size $failing]} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set reach [expr {$eco2(repair_reach) * $dbu}]
        foreach {match x1 y1 x2 y2} $spots {
            set box [list [expr {$x1 * $dbu - $reach}] [expr {$y1 * $dbu - $reach}] [expr {$x2 * $dbu + $reach}] \
                [expr {$y2 * $dbu + $reach}]]
            foreach name $route {
                set net [$block findNet $name]
                if {$net eq "NULL" || [dict exists $failing $name]} continue
                foreach iterm [$net getITerms] {
                    set pin [$iterm getBBox]
                    if {[$pin xMax] >= [lindex $box 0] && [$pin xMin] <= [lindex $box 2] && [$pin yMax] >= [lindex $box 1] \
                            && [$pin yMin] <= [lindex $box 3]} {
                        dict set failing $name 1
                    }
                }
            }
        }
    }
    if {[dict size $failing] == 0} break
    puts "route: round $round routes again [dict size $failing] nets: [lsort [dict keys $failing]]"
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {[dict exists $failing $name]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        } elseif {![$net isSpecial]} {
            hold $net
        }
    }
    set routed $failing
    global_route -allow_congestion
    route_in_detail $eco2(bottom_layer) $eco2(top_layer) $eco2(end_iteration) $eco2(time_limit) \
        $build/reports/route_violations.rpt
    write_def $build/route_scratch_$round.def
    puts $rounds $build/route_scratch_$round.def
}
close $rounds
puts "route: done"

# Placid-GCAL APB reset mend placement and scan stitch

source flow/libraries.tcl
source flow/mend/settings.tcl
set build $::env(GCAL_BUILD)
read_db $build/netlist.odb
source $build/cones.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set log [open $build/reports/place.rpt w]
proc note {text} {
    puts "place: $text"
    puts $::log $text
}
proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# sort the cells into start cells and new ones
set fresh {}
set held {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set held [$inst getName] [$inst getPlacementStatus]
    } else {
        lappend fresh $inst
    }
}
note "[dict size $held] start cells, [llength $fresh] new cells"

# seed each new cell at the middle of what it connects to
# Cells that connect only to other new cells take their places from them, so the pass repeats until the
# seeds settle.
set spot {}
proc connected_spots {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $::held $name]} {
                lassign [$neighbour getLocation] x y
            } elseif {[dict exists $::spot $name]} {
                lassign [dict get $::spot $name] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $fresh {
        set seat [connected_spots $inst]
        if {[llength $seat]} { dict set spot [$inst getName] $seat }
    }
}
foreach inst $fresh {
    if {![dict exists $spot [$inst getName]]} { error "place: [$inst getName] connects to nothing placed" }
    $inst setLocation {*}[dict get $spot [$inst getName]]
    $inst setPlacementStatus PLACED
}

# legalize the new cells around the start cells, which are held
dict for {name status} $held { [$block findInst $name] setPlacementStatus FIRM }
detailed_placement
dict for {name status} $held { [$block findInst $name] setPlacementStatus $status }
check_placement

# report how far legalization took each new cell
set farthest 0
set farthest_name ""
foreach inst $fresh {
    lassign [dict get $spot [$inst getName]] x y
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
    }
}
note "new cells legalized at most [um $farthest] um from their seeds ($farthest_name)"

# take each start signal from the nearest point of its buffer tree
# A start net that feeds buffers carries the same value on every buffered branch. Each new load takes the
# branch whose driver is nearest, so the new cells add no long wire to the start net.
proc branches {net} {
    set found [list $net]
    set work [list $net]
    while {[llength $work]} {
        set current [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![dict exists $::held [$inst getName]]} continue
            if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
                lappend work $output
            }
        }
    }
    return $found
}
proc driver_spot {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    return {}
}
set moved 0
set lost_pins {}
foreach inst $fresh {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match $mend(prefix)* [$net getName]]} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set best $net
        set best_distance 1e18
        foreach branch [branches $net] {
            set seat [driver_spot $branch]
            if {![llength $seat]} continue
            set distance [expr {abs([lindex $seat 0] - $x) + abs([lindex $seat 1] - $y)}]
            if {$distance < $best_distance} {
                set best $branch
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            lappend lost_pins [$net getName]
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
note "$moved new loads moved to a nearer branch of their start net"

# stitch the new registers into the chains of their clocks
# Each clock's new registers go in one run, a synchronizer's first stage just ahead of its second, between
# two start registers on the same clock leaf. The start register after the cut is never a second stage, so
# no start synchronizer is split.
proc order_key {name} {
    if {[regexp {^(.*)\.(meta|sync)_q\[(\d+)\]} $name -> base stage bit]} {
        return [format "%s.%03d.%s" $base $bit $stage]
    }
    return $name
}
set domains [dict create]
foreach clock $mend_clocks {
    lassign $clock name sibling source
    dict lappend domains $source $name
    dict set leaf $source [[[$block findInst $sibling] findITerm CLK] getNet]
}
dict for {source names} $domains {
    set names [lsort -command {apply {{a b} { string compare [order_key $a] [order_key $b] }}} $names]
    set xs {}
    set ys {}
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set after ""
    set best_distance 1e18
    foreach iterm [[dict get $leaf $source] getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $held [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match *.sync_q* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set after $inst
            set best_distance $distance
        }
    }
    if {$after eq ""} { error "place: no start scan register on the $source leaf of the new registers" }
    set si [$after findITerm SI]
    set previous [$si getNet]
    $si disconnect
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $si connect $previous
    note "scan: [llength $names] $source registers stitched ahead of [$after getName], [um $best_distance] um from their middle"
}

# list the start nets that lost a pin, for the route stage
set lost [open $build/reports/lost_pins_place.txt w]
foreach name [lsort -unique $lost_pins] { puts $lost $name }
close $lost

# save
write_db $build/place.odb
write_def $build/place.def
close $log
puts "place: done"

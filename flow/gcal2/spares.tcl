# Placid-GCAL spare cells

source flow/libraries.tcl
set build $::env(GCAL_BUILD)
read_db $build/stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the logic band below the SRAM row, with the macros and their halos
set halo [expr {round($floorplan(halo) * $dbu)}]
set band_top [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] >= [$core yMax] - $halo} { set band_top [expr {min($band_top, [$box yMin] - $halo)}] }
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
    }
    return {}
}

# move a point off a macro to the nearest free side of it
proc off_macro {x y} {
    set box [in_macro $x $y]
    if {$box eq {}} { return [list $x $y] }
    lassign $box x0 y0 x1 y1
    set step [expr {round($::dbu)}]
    set best {}
    foreach point [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
            [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]] {
        lassign $point px py
        if {[in_macro $px $py] ne {} || $px < [$::core xMin] || $px > [$::core xMax] || $py < [$::core yMin] || $py > $::band_top} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    if {$best eq {}} { error "spares: no free point beside the macro at [expr {$x / $::dbu}] [expr {$y / $::dbu}] um" }
    return [lrange $best 1 2]
}

# collect each unit's flops
# A unit's control lies among its flops, which keep their names through synthesis.
set points [dict create]
foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit count} $spares(units) {
        if {[string first "$unit." $name] == 0} {
            dict lappend points $unit [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
            break
        }
    }
}

# cluster a unit's flops into as many groups as it gets
# Plain k-means, started from the flops at even steps of x, so that the result repeats.
proc clusters {points count} {
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance -1
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$best_distance < 0 || $distance < $best_distance} { set best $k; set best_distance $distance }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set centres [lmap sum $sums {
            lassign $sum sx sy n
            expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [list 0 0]}
        }]
    }
    return $centres
}

set targets {}
foreach {unit count} $spares(units) {
    if {![dict exists $points $unit]} { error "spares: no flop of $unit" }
    foreach centre [clusters [dict get $points $unit] $count] { lappend targets [list $unit {*}[off_macro {*}$centre]] }
}

# add grid points over the logic band
set columns $spares(grid)
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {[$core yMin] + round(0.5 * ($band_top - [$core yMin]))}]
    lappend targets [list grid {*}[off_macro $x $y]]
}

# create and place the groups
# Each group is a row of cells at its target point, held by the placement stage's global placement and
# legalized with the rest. dont_touch keeps them from repair and from removal.
set tie_master [$db findMaster $spares(tie)]
set group 0
set cells 0
foreach target $targets {
    lassign $target unit x y
    set y [expr {min($y, $band_top - 2 * [$tie_master getHeight])}]
    set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_tie" $group]]
    set low [odb::dbNet_create $block [format "spare_%02d_low" $group]]
    [$tie findITerm L] connect $low
    set members [list $tie]
    set index 0
    foreach master_name $spares(group) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        regexp {^([A-Z]+[0-9]*)} $master_name -> kind
        set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $group [string tolower $kind] $index]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend members $inst
        incr index
    }
    set left [expr {$x - [llength $members] * [$tie_master getWidth]}]
    foreach inst $members {
        $inst setDoNotTouch 1
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        incr cells
    }
    puts [format "spares: group %02d at %s, %.1f %.1f um" $group $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr group
}
puts "spares: $cells spare cells in $group groups"

# connect the supplies
global_connect

# save
write_db $build/spares.odb
write_def $build/spares.def
puts "spares: done"

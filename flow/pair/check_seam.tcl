# Placid-GCAL pair seam check

source flow/pair/settings.tcl
set build build/gcal_pair
set database [expr {[info exists ::env(GCAL_DB)] ? $::env(GCAL_DB) : "$build/final.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
proc result {ok text} {
    puts "seam: [expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# find the copies
lassign [lmap name $pair(copies) { $block findInst $name }] west east
if {$west eq "NULL" || $east eq "NULL"} {
    puts "seam: FAIL copies $pair(copies) are not both in $database"
    exit 1
}
set master [$west getMaster]
set copy_width [$master getWidth]
set seam [[$east getBBox] xMin]
result [expr {[[$west getBBox] xMax] == $seam && [[$west getBBox] yMin] == [[$east getBBox] yMin]
    && [$west getOrient] eq "R0" && [$east getOrient] eq "R0"}] \
    "[$west getName] and [$east getName] abut at x = [um $seam] um, upright and level"

# collect the copy's M6 pin shapes by net and edge
# Each shape is kept in the copy's own coordinates, since both copies stand upright at one height.
set layer [$tech findLayer $pdn(copy_layer)]
set supply {}
set stream {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set shape [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$mterm getSigType] in {POWER GROUND}} { lappend supply $shape } else { lappend stream $shape }
        }
    }
}

# merge each strap's pieces
# The abstract gives a strap as a long shape with short pin pieces at its ends, so the pieces of one net at
# one height are joined before the ends are judged.
set pieces {}
foreach shape $supply {
    lassign $shape net x0 y0 x1 y1
    dict lappend pieces "$net $y0 $y1" [list $x0 $x1]
}
set straps {}
dict for {key spans} $pieces {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    dict set straps $key $merged
}

# check that every supply strap spans the copy
set short {}
dict for {key merged} $straps {
    lassign $key net y0 y1
    if {[llength $merged] != 1 || [lindex $merged 0 0] != 0 || [lindex $merged 0 1] != $copy_width} {
        lappend short "$net@[um $y0]"
    }
}
result [expr {[dict size $straps] > 0 && [llength $short] == 0}] \
    "[expr {[dict size $straps] - [llength $short]}] of [dict size $straps] $pdn(copy_layer) supply straps of $pair(block) run from its west to its east edge [lrange $short 0 5]"

# check that each strap meets its twin at the seam
# Every strap of the west copy must end on the seam and meet a strap of the same net and the same height
# that starts there in the east copy.
set west_ends {}
set east_starts {}
dict for {key merged} $straps {
    foreach span $merged {
        if {[lindex $span 1] == $copy_width} { dict set west_ends $key 1 }
        if {[lindex $span 0] == 0} { dict set east_starts $key 1 }
    }
}
set unmatched {}
foreach key [dict keys $straps] {
    if {![dict exists $west_ends $key] || ![dict exists $east_starts $key]} { lappend unmatched $key }
}
result [expr {[dict size $straps] > 0 && [llength $unmatched] == 0}] \
    "[expr {[dict size $straps] - [llength $unmatched]}] of [dict size $straps] supply straps of the west copy meet their twins at the seam [lrange $unmatched 0 3]"

# check that each stream output meets its input at the seam
set outputs {}
set inputs {}
foreach shape $stream {
    lassign $shape name x0 y0 x1 y1
    if {$x1 == $copy_width && [regsub {_out_} $name {_in_} twin]} { dict set outputs $twin [list $y0 $y1] }
    if {$x0 == 0 && [string match *_in_* $name]} { dict set inputs $name [list $y0 $y1] }
}
set apart {}
dict for {name span} $outputs {
    if {![dict exists $inputs $name] || [dict get $inputs $name] ne $span} { lappend apart $name }
}
result [expr {[dict size $outputs] > 0 && [dict size $outputs] == [dict size $inputs] && [llength $apart] == 0}] \
    "[expr {[dict size $outputs] - [llength $apart]}] of [dict size $outputs] stream outputs of the west copy meet their inputs in the east copy [lrange $apart 0 3]"

if {$failures} {
    puts "seam: $failures checks failed on $database"
    exit 1
}
puts "seam: all checks passed on $database"

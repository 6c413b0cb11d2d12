# Placid-GCAL clock tree

source flow/backend_common.tcl
source tools/backend_hooks.tcl
source flow/port_buffers.tcl
set build $::env(GCAL_BUILD)
read_db $build/place.odb
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $cts(dont_use)
file delete $build/reports/cts.rpt

# move stream pins out of the supply straps
# A stream pin whose track lies within a spacing of an M6 strap cannot be reached, because the strap covers
# its track along the whole width. Such a pin and its twin on the other edge move together to the nearest
# free track of the stream pitch, and the edge keep-outs on M6 open around the new track. Nothing moves
# when the floorplan's tracks agree with the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set stream_layer [$tech findLayer $floorplan(stream_layer)]
set clear [expr {[$stream_layer getSpacing] + [$stream_layer getWidth] / 2}]
set pitch [expr {round($cts(stream_track_pitch) * $dbu) * $floorplan(stream_pin_tracks)}]
set first_track [expr {round($cts(stream_track_origin) * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $stream_layer} { lappend straps [$box yMin] [$box yMax] }
        }
    }
}
proc blocked {y} {
    foreach {low high} $::straps {
        if {$y > $low - $::clear && $y < $high + $::clear} { return 1 }
    }
    return 0
}
set taken {}
set inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $stream_layer} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set taken $y 1
            if {[$box xMin] == [$die xMin]} { lappend inputs [list [$bterm getName] $y] }
        }
    }
}
set moved 0
foreach entry $inputs {
    lassign $entry input y
    if {![blocked $y]} continue
    set new ""
    for {set step 1} {$step < 200 && $new eq ""} {incr step} {
        foreach candidate [list [expr {$y - $step * $pitch}] [expr {$y + $step * $pitch}]] {
            if {($candidate - $first_track) % $pitch} continue
            if {![blocked $candidate] && ![dict exists $taken $candidate]} { set new $candidate; break }
        }
    }
    if {$new eq ""} { error "cts: no free $floorplan(stream_layer) track for $input" }
    dict set taken $new 1
    set output [string map {_in_ _out_} $input]
    place_pin -pin_name $input -layer $floorplan(stream_layer) -location [list 0 [expr {$new / double($dbu)}]] -force_to_die_boundary
    place_pin -pin_name $output -layer $floorplan(stream_layer) -location [list [expr {[$die xMax] / double($dbu)}] [expr {$new / double($dbu)}]] -force_to_die_boundary
    set opening [expr {[$stream_layer getSpacing] + round($floorplan(edge_keepout) * $dbu) + [$stream_layer getWidth]}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $stream_layer} continue
        if {[$box yMin] >= $new + $opening || [$box yMax] <= $new - $opening} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbObstruction_destroy $obstruction
        if {$y0 < $new - $opening} { odb::dbObstruction_create $block $stream_layer $x0 $y0 $x1 [expr {$new - $opening}] }
        if {$y1 > $new + $opening} { odb::dbObstruction_create $block $stream_layer $x0 [expr {$new + $opening}] $x1 $y1 }
    }
    puts [format "cts: %s and %s moved from %.3f to %.3f um, clear of the straps" $input $output \
        [expr {$y / double($dbu)}] [expr {$new / double($dbu)}]]
    incr moved
}
puts "cts: $moved stream pin pairs moved"

# Estimate clock wires on M5, where the tree is routed, because the platform's clock value is nearly three
# times its resistance and would stretch the tree.
set_wire_rc -clock -layer $cts(wire_layer)

# give each SRAM clock pin a buffer of its own
# Each SRAM clock pin leaves the clock net for a buffer beside the pin before the tree is built, so that the
# builder takes the buffer as a branch of the register tree and balances the SRAM with the registers. Left
# on the clock net, the SRAMs would get a macro tree of their own, clocked well before the registers that
# read and write them. Taken off and hung on the nearest leaf or branch after the tree, the far SRAMs came
# 60 to 90 ps late at the slow corner, over the skew limit.
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $cts(sram_clock_pin)]
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set location [list [expr {$x / double($dbu) + $outward * $cts(sram_buffer_offset)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins [$inst getName]/$cts(sram_clock_pin)] \
        -location $location -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    incr index
}
detailed_placement
puts "cts: $index SRAM clock pins moved behind buffers of their own"

# build the trees
# The builder takes every clock net from the ports down, the four gated nets and the SRAM branches
# included, and balances gated and free branches together.
build_clock_tree $cts(root_buffer) $cts(buffers) $cts(max_skew) $cts(max_slew)

# time the built tree
# The SDC is read again once the tree stands, so that the port budgets count from the mean clock arrival of
# the registers at each corner.
set ::clock_tree_built 1
read_sdc $synth(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built

# repair slew and load, then setup and hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)

# return the port buffers to their pins
# Setup repair moves and replaces port buffers as it does any other cell.
puts "cts: [return_port_buffers] port buffers returned to their pins"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_corners cts

# save
write_db $build/cts.odb
write_def $build/cts.def
puts "cts: done"

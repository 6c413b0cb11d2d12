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

# stop on a stream pin inside a strap's clearance
# The floorplan keeps every stream pin a track and the wide-metal spacing clear of the M6 straps. A closer pin
# may not be reached, and moving it here would shift the abutment contract after placement, so the stage
# stops instead.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set stream_layer [$tech findLayer $floorplan(stream_layer)]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $stream_layer} continue
            set spacing [expr {[$stream_layer getSpacing [$box dy]] + [$stream_layer getPitch]}]
            lappend straps [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]
        }
    }
}
set covered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $stream_layer} continue
            foreach {low high} $straps {
                if {[$box yMax] > $low && [$box yMin] < $high} { lappend covered [$bterm getName]; break }
            }
        }
    }
}
if {[llength $covered]} {
    error "cts: [llength $covered] stream pins lie within a track and the wide-metal spacing of an M6 strap: [lrange $covered 0 7]"
}
puts "cts: every stream pin lies clear of the M6 straps"

# Estimate clock wires on M5, where the tree is routed, because the platform's clock value is nearly three
# times its resistance and would stretch the tree.
set_wire_rc -clock -layer $cts(wire_layer)

# A level that names cts(estimate_rules) estimates every wire from the extraction rules instead, so that
# the tree is balanced on the figures that the routed layout is timed with.
if {[info exists cts(estimate_rules)]} { estimate_from_rules $design(platform)/$cts(estimate_rules) }

# give each SRAM clock pin a buffer of its own
# Each SRAM clock pin leaves the clock net for a buffer beside the pin before the tree is built, so that the
# builder takes the buffer as a branch of the register tree and balances the SRAM with the registers. Left
# on the clock net, the SRAMs would get a macro tree of their own, clocked well before the registers that
# read and write them. Taken off and hung on the nearest leaf or branch after the tree, the far SRAMs came
# 60 to 90 ps late at the slow corner, over the skew limit.
# An SRAM whose clock is gated has its clock gate for that cell, moved beside the pin instead.
set index 0
set gated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $cts(sram_clock_pin)]
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set location [list [expr {$x / double($dbu) + $outward * $cts(sram_buffer_offset)}] [expr {$y / double($dbu)}]]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        $driver setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
        incr gated
        continue
    }
    insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins [$inst getName]/$cts(sram_clock_pin)] \
        -location $location -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    incr index
}

# move large clock gates to their registers
# The placer sets a gate over a whole unit by its enable logic, often far from the registers it clocks, and
# that gate's tree then starts with a long trunk which routes slower than the tree's estimate. A level that
# gives cts(gate_sinks) moves every gate with at least that many sinks to the centre of its sinks.
set centred 0
if {[info exists cts(gate_sinks)]} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set sinks 0
        set sum_x 0
        set sum_y 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        if {$sinks < $cts(gate_sinks)} continue
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        incr centred
    }
}
detailed_placement
puts "cts: $index SRAM clock pins moved behind buffers of their own, $gated SRAM clock gates moved beside their pins, $centred clock gates moved to the centre of their sinks"

# build the trees
# The builder takes every clock net from the ports down, the gated nets and the SRAM branches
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

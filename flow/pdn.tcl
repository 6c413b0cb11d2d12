# Placid-GCAL power grid

source flow/libraries.tcl
set build $::env(GCAL_BUILD)
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 run over the whole macro, SRAMs included. The M6
# straps stand at the kit's 5.4 um pitch, reach the die edge and are the supply pins for the chip's grid above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) -pitch $pdn(m6_pitch) -offset $pdn(m6_offset) \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supplies are M4 bars across each macro. The core's M5 straps cross them and drop vias onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $design(rams) -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# drop the SRAM vias at the ends of the supply bars
# A via where an M5 strap meets the end of an SRAM's M4 supply bar takes the bar's whole height, an even
# multiple of the M4 width, which the kit's deck forbids, and ends 24 nm short of the SRAM's next signal pin.
# Each bar keeps the vias under the straps that cross it fully.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]
set edge_reach [expr {round(0.15 * $dbu)}]
set ram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ram_boxes [$inst getBBox] }
}
set dropped 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set pad ""
            foreach via_box [$box getViaBoxes] {
                if {[$via_box getTechLayer] eq $m4} { set pad $via_box }
            }
            if {$pad eq ""} continue
            set height [expr {[$pad yMax] - [$pad yMin]}]
            set at_end [expr {$height % (2 * $m4_width) == 0}]
            foreach ram $ram_boxes {
                if {[$pad yMin] >= [$ram yMax] || [$pad yMax] <= [$ram yMin]} continue
                if {[$pad xMin] < [$ram xMin] + $edge_reach && [$pad xMax] > [$ram xMin]} { set at_end 1 }
                if {[$pad xMax] > [$ram xMax] - $edge_reach && [$pad xMin] < [$ram xMax]} { set at_end 1 }
            }
            if {$at_end} {
                odb::dbSBox_destroy $box
                incr dropped
            }
        }
    }
}
puts "pdn: $dropped SRAM vias at bar ends dropped"

# keep routing off the abutting edges
# Two copies abut west to east. Signal wires stay a little over half the least spacing inside those edges, on
# every routing layer; on M6 the stream pins and the supply straps, which meet their twins in the next copy,
# keep their place at the edge.
set die [$block getDieArea]
set keepout [expr {round($floorplan(edge_keepout) * $dbu)}]
set edge_layers {}
for {set level 1} {$level <= [[$tech findLayer $floorplan(max_layer)] getRoutingLevel]} {incr level} {
    lappend edge_layers [$tech findRoutingLayer $level]
}
foreach layer $edge_layers {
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
        }
        set at [expr {max($at, $high)}]
    }
    if {$at < [$die yMax]} {
        odb::dbObstruction_create $block $layer [$die xMin] $at [expr {[$die xMin] + $keepout}] [$die yMax]
        odb::dbObstruction_create $block $layer [expr {[$die xMax] - $keepout}] $at [$die xMax] [$die yMax]
    }
}

# save
write_db $build/pdn.odb
write_def $build/pdn.def
puts "pdn: done"

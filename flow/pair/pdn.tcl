# Placid-GCAL pair power grid

source flow/pair/common.tcl
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the copies' M6 straps
# The strips' M6 straps continue the copy's own supply pins, so their width, gap, pitch and first height are
# read from the copy's view, and follow it when the macro's grid changes.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set copy_master [[ord::get_db] findMaster $pair(block)]
foreach mterm [$copy_master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set spans {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $pdn(copy_layer)} { lappend spans [list [$box yMin] [$box yMax]] }
        }
    }
    set straps($type) [lsort -unique -integer -index 0 $spans]
    if {[llength $straps($type)] < 2} { error "pdn: $pair(block) has fewer than two $type straps on $pdn(copy_layer)" }
}
lassign [lindex $straps(GROUND) 0] ground_bottom ground_top
lassign [lindex $straps(POWER) 0] power_bottom power_top
set copy_m6(width) [expr {($ground_top - $ground_bottom) / double($dbu)}]
set copy_m6(spacing) [expr {($power_bottom - $ground_top) / double($dbu)}]
set copy_m6(pitch) [expr {([lindex $straps(GROUND) 1 0] - $ground_bottom) / double($dbu)}]
set copy_m6(offset) [expr {$ground_bottom / double($dbu)}]
foreach type {GROUND POWER} {
    set first [lindex $straps($type) 0 0]
    set index 0
    foreach span $straps($type) {
        lassign $span bottom top
        if {$top - $bottom != $ground_top - $ground_bottom || $bottom != round($first + $index * $copy_m6(pitch) * $dbu)} {
            error "pdn: $type straps of $pair(block) are not evenly spaced at [format %.3f $copy_m6(pitch)] um"
        }
        incr index
    }
}
if {$copy_m6(spacing) <= 0 || $power_bottom >= [lindex $straps(GROUND) 1 0]} {
    error "pdn: $pair(block) does not start its $pdn(copy_layer) straps with a ground strap"
}
puts [format "pdn: copy straps on %s of %.3f um, %.3f um apart, pitch %.3f um from %.3f um, %d VSS and %d VDD" \
    $pdn(copy_layer) $copy_m6(width) $copy_m6(spacing) $copy_m6(pitch) $copy_m6(offset) \
    [llength $straps(GROUND)] [llength $straps(POWER)]]

# align the chip grid with the copies
# Each copy draws its current through its thin M6 straps. The M7 and M9 pitches are rounded so that a whole
# number of them spans a copy, with a VSS and VDD pair centred on the copy's middle and edges, and a VSS and
# VDD pair of M8 straps is centred on each pair of copy straps. The way from an M9 pin down to any point of a
# copy strap is then short on every layer.
set block [ord::get_db_block]
set copy_width [expr {[$copy_master getWidth] / double($dbu)}]
set copy_middle [expr {[[[$block findInst [lindex $pair(copies) 0]] getBBox] xMin] / double($dbu) + $copy_width / 2}]
proc copy_pitch {layer} {
    global copy_width copy_middle
    set pitch [expr {$copy_width / floor($copy_width / $::pdn(${layer}_pitch) + 1e-6)}]
    set offset [expr {fmod($copy_middle - ($::pdn(${layer}_width) + $::pdn(${layer}_spacing)) / 2, $pitch)}]
    puts [format "pdn: %s pitch %.4f um from %.3f um, %d pitches a copy" $layer $pitch $offset [expr {round($copy_width / $pitch)}]]
    return [list $pitch $offset]
}
lassign [copy_pitch m7] m7_pitch m7_offset
lassign [copy_pitch m9] m9_pitch m9_offset
set m8_offset [expr {$floorplan(south_strip) + $copy_m6(offset) + $copy_m6(width) + $copy_m6(spacing) / 2 \
    - ($pdn(m8_width) + $pdn(m8_spacing)) / 2}]

# strip and chip grid
# Rails on M1 and M2 follow the strips' rows and drop onto M5 straps. M6 straps in the west and east strips
# continue the copies' own M6 straps at the same heights, and one more pair serves the south strip. M7, M8
# and M9 run over the whole pair as the chip's grid would, and every M9 strap is a supply pin over its whole
# length, as the chip's bumps feed it.
set south_m6 [expr {$floorplan(south_strip) / 2 - $copy_m6(width) - $copy_m6(spacing) / 2}]
set strip_m6 [expr {$floorplan(south_strip) + $copy_m6(offset)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer $pdn(copy_layer) -width $copy_m6(width) -spacing $copy_m6(spacing) -pitch $copy_m6(pitch) \
    -offset $strip_m6 -starts_with GROUND
add_pdn_stripe -grid core -layer $pdn(copy_layer) -width $copy_m6(width) -spacing $copy_m6(spacing) -pitch $copy_m6(pitch) \
    -offset $south_m6 -starts_with GROUND -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) -pitch $copy_m6(pitch) -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, because the default arrays put them 34 nm apart and the kit asks for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts at 114 nm, as the default array breaks the kit's cut spacing on M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

# copy grid
# Each copy's supply pins are its M6 straps. The chip grid's M7 straps cross them and drop vias onto them.
define_pdn_grid -name copies -voltage_domains CORE -macro -cells $pair(block) -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid copies -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)

pdngen

# check the supplies
# Every M9 strap must be a pin over its whole length, as the chip's bumps feed the pair there.
foreach name {VDD VSS} {
    check_power_grid -net $name
    set net [$block findNet $name]
    set top_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend top_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    if {![llength $top_straps] || [lsort $top_straps] ne [lsort $pins]} {
        error "pdn: $name has [llength $top_straps] M9 straps and [llength $pins] M9 pin shapes that differ"
    }
    lassign [lindex $pins 0] x0 y0 x1 y1
    puts [format "pdn: %s fed over %d M9 pins of %.3f x %.3f um" $name [llength $pins] \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# save
write_db $build/pdn.odb
write_def $build/pdn.def
puts "pdn: done"

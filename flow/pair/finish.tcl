# Placid-GCAL pair finish

source flow/pair/common.tcl
source tools/pair_hooks.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $pair(sdc)
set_wire_values
set_propagated_clock [all_clocks]
file delete $build/reports/finish.rpt
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement $finish(fill_cells)
global_connect
check_placement

# find the seam nets
# Each seam net joins an east pin of copy 0 to the west pin of copy 1 that it touches.
proc pin_layer {iterm} {
    set layers [lsort -unique [lmap box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {
        [$box getTechLayer] getName
    }]]
    if {[llength [[$iterm getMTerm] getMPins]] != 1 || [llength $layers] != 1} {
        error "finish: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not one shape on one layer"
    }
    return [[ord::get_db_tech] findLayer $layers]
}
set seam_nets {}
set apart {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    if {[lmap iterm $iterms { [$iterm getInst] getName }] ne $pair(copies)} {
        if {[lsort [lmap iterm $iterms { [$iterm getInst] getName }]] ne [lsort $pair(copies)]} continue
        set iterms [lreverse $iterms]
    }
    lassign [lmap iterm $iterms { $iterm getBBox }] west east
    if {[$west xMax] == [$east xMin] && [$west yMin] < [$east yMax] && [$east yMin] < [$west yMax]} {
        lappend seam_nets [list $net {*}$iterms]
    } else {
        lappend apart [$net getName]
    }
}
if {[llength $apart]} { error "finish: seam pins apart on [lrange $apart 0 9]" }
if {![llength $seam_nets]} { error "finish: no seam nets between $pair(copies)" }

# wire the seam nets
# Extraction sees only wires, so a seam net joined by abutment alone gets no parasitics. Each gets a
# minimum-width wire on its pins' layer from the centre of one pin to the centre of the other, lying inside
# the two pin shapes, so that no new metal reaches the layout.
set encoder [odb::new_dbWireEncoder]
set wire_lengths {}
set routed 0
foreach entry $seam_nets {
    lassign $entry net west_pin east_pin
    if {[$net getWire] ne "NULL"} {
        incr routed
        continue
    }
    set layer [pin_layer $west_pin]
    if {[pin_layer $east_pin] ne $layer || [$layer getDirection] ne "HORIZONTAL"} {
        error "finish: [$net getName] has pins on [$layer getName] and [[pin_layer $east_pin] getName]"
    }
    set west [$west_pin getBBox]
    set east [$east_pin getBBox]
    set half [expr {[$layer getWidth] / 2}]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    set y [expr {($bottom + $top) / 2}]
    set start [expr {([$west xMin] + [$west xMax]) / 2}]
    set end [expr {([$east xMin] + [$east xMax]) / 2}]
    if {$y - $half < $bottom || $y + $half > $top || $start - $half < [$west xMin] || $end + $half > [$east xMax]} {
        error "finish: a wire of [$layer getName] does not fit inside the seam pins of [$net getName]"
    }
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $start $y
    $encoder addITerm $west_pin
    $encoder addPoint $end $y
    $encoder addITerm $east_pin
    $encoder end
    lappend wire_lengths [expr {$end - $start + 2 * $half}]
}
set out [open $build/reports/finish.rpt a]
set lengths [lsort -integer [expr {[llength $wire_lengths] ? $wire_lengths : 0}]]
set line [format "finish: %d seam nets joined by abutting pins, %d wired inside them (%.3f to %.3f um), %d by the router" \
    [llength $seam_nets] [llength $wire_lengths] [expr {[lindex $lengths 0] / double($dbu)}] \
    [expr {[lindex $lengths end] / double($dbu)}] $routed]
puts $line
puts $out $line

# count cells and area
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set line [format "finish: %d standard cells of %.1f um2" $cells $area]
puts $line
puts $out $line

# check the rules
drt::check_drc -output_file $build/reports/finish_check.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [set file [open $build/reports/finish_check.rpt]]]]]
close $file
set line "finish: $markers rule markers"
puts $line
puts $out $line
close $out

# save the layout and the netlist
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $finish(fill_cells) $floorplan(tap_cell)] $build/final.v

# extract and write the parasitics of each corner
# The kit has one set of extraction rules, so every corner's file holds the same wires.
extract_parasitics -ext_model_file $pair(platform)/$finish(rules)
foreach corner $corners(views) {
    write_spef $build/final_$corner.spef
}
foreach corner $corners(loaded) {
    read_spef -corner $corner $build/final_$corner.spef
}
report_corners finish
report_checks -path_delay max -corner ss -format end -group_path_count 5 > $build/reports/finish_paths.rpt
report_checks -path_delay min -corner ff -format end -group_path_count 5 >> $build/reports/finish_paths.rpt

if {$markers} { error "finish: $markers rule markers" }
puts "finish: done"

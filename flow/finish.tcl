# Placid-GCAL finish

source flow/backend_common.tcl
source tools/backend_hooks.tcl
set build $::env(GCAL_BUILD)
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_propagated_clock [all_clocks]
file delete $build/reports/finish.rpt
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement $finish(fill_cells)
global_connect
check_placement

# drop the routing keep-outs at the abutting edges
# They kept the router off the west and east edges and have no shape in the layout. Left in the DEF, the
# rule check reads them against the supply straps that run to the edge.
set dropped 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
        odb::dbObstruction_destroy $obstruction
        incr dropped
    }
}
puts "finish: $dropped edge keep-outs dropped"

# check the edge clearance
# Every signal wire keeps half the least spacing of its layer from the west and east edges, except where it
# joins a stream pin, which lies on the edge by design.
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend pins [list [$box getTechLayer] [$box yMin] [$box yMax]] }
    }
}
proc on_pin {layer y0 y1} {
    foreach pin $::pins {
        lassign $pin pin_layer low high
        if {$pin_layer eq $layer && $y0 <= $high && $y1 >= $low} { return 1 }
    }
    return 0
}
set nearest 1e9
set nearest_net ""
set too_near 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set bounds [$wire getBBox]
    if {[$bounds xMin] > [$die xMin] + 1000 && [$bounds xMax] < [$die xMax] - 1000} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        set gap [expr {min([$shape xMin] - [$die xMin], [$die xMax] - [$shape xMax])}]
        if {[on_pin $layer [$shape yMin] [$shape yMax]]} continue
        set need [expr {([$layer getSpacing] + 1) / 2}]
        if {$gap < $need} { incr too_near }
        if {$gap < $nearest} {
            set nearest $gap
            set nearest_net "[$net getName] on [$layer getName]"
        }
    }
}
set line [format "finish: %d signal shapes nearer the west or east edge than half their layer's spacing, nearest %.3f um (%s)" \
    $too_near [expr {$nearest / double($dbu)}] $nearest_net]
puts $line
set out [open $build/reports/finish.rpt a]
puts $out $line

# count cells and area
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set line [format "finish: %d standard cells of %.1f um2, %.1f%% SLVT" $cells $area [expr {100.0 * $slvt / $cells}]]
puts $line
puts $out $line

# check the rules and antennas
drt::check_drc -output_file $build/reports/finish_check.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [set file [open $build/reports/finish_check.rpt]]]]]
close $file
set antennas [check_antennas -report_file $build/reports/finish_antenna.rpt]
puts $out "finish: $markers rule markers, $antennas antenna violations"
close $out
puts "finish: $markers rule markers, $antennas antenna violations"

# save the layout and the netlist
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $finish(fill_cells) $floorplan(tap_cell)] $build/final.v

# extract and write the parasitics of each corner
# The kit has one set of extraction rules, so every corner's file holds the same wires.
extract_parasitics -ext_model_file $design(platform)/$finish(rules)
foreach corner $corners(views) {
    write_spef $build/final_$corner.spef
}
foreach corner $corners(loaded) {
    read_spef -corner $corner $build/final_$corner.spef
}
report_corners finish

# fail on what the checks found
# The files stay for inspection, but make takes the stage as failed.
if {$too_near || $markers || $antennas} {
    error "finish: $too_near shapes too near the abutting edges, $markers rule markers, $antennas antenna violations"
}
puts "finish: done"

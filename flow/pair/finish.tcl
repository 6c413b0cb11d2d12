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

# check the seam
# Each seam net joins an east pin of copy 0 to the west pin of copy 1 that it touches, and carries no wire.
set touching 0
set apart {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    if {[lsort [lmap iterm $iterms { [$iterm getInst] getName }]] ne [lsort $pair(copies)]} continue
    lassign [lmap iterm $iterms { $iterm getBBox }] first second
    if {[$first xMax] >= [$second xMin] && [$second xMax] >= [$first xMin] &&
        [$first yMax] >= [$second yMin] && [$second yMax] >= [$first yMin]} {
        incr touching
    } else {
        lappend apart [$net getName]
    }
}
set out [open $build/reports/finish.rpt a]
set line "finish: $touching seam nets joined by abutting pins, [llength $apart] apart"
puts $line
puts $out $line
if {[llength $apart]} { error "finish: seam pins apart on [lrange $apart 0 9]" }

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

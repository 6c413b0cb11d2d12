# Placid-GCAL hand-off views

set ::env(GCAL_CORNERS) $::env(GCAL_VIEW_CORNER)
source flow/backend_common.tcl
set build $::env(GCAL_BUILD)
set corner $::env(GCAL_VIEW_CORNER)
file mkdir $build/views
read_db $build/final.odb

# read the constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the model, so the views are written
# from a copy of the functional SDC without set_driving_cell.
set source [open $views(sdc)]
set text [read $source]
close $source
set copy [open $build/views/gcal_views.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell} $line]} { puts $copy $line }
}
close $copy
set ::clock_tree_built 1
read_sdc $build/views/gcal_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
report_corners views_$corner

# write the timing model of this corner
write_timing_model -scene $corner -library_name gcal_$corner -cell_name gcal $build/views/gcal_$corner.lib
puts "views: wrote $build/views/gcal_$corner.lib"

# write the abstract once
# Every layer that the macro uses is blocked over the whole die, since the chip owns only M7 and above.
if {$corner eq [lindex $corners(views) 0]} {
    write_abstract_lef -bloat_occupied_layers $build/views/gcal.lef
    file copy -force $build/final.v $build/views/gcal.v
    puts "views: wrote $build/views/gcal.lef and gcal.v"
}
puts "views: done"

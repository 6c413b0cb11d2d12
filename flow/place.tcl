# Placid-GCAL placement

source flow/libraries.tcl
source flow/port_buffers.tcl
set build $::env(GCAL_BUILD)
read_db $build/[expr {[info exists ::env(GCAL_PLACE_INPUT)] ? $::env(GCAL_PLACE_INPUT) : "stitch"}].odb
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $place(dont_use)

# buffer the ports
# Each switching port gets a buffer next to its pin, as the abutting copy and the chip expect one driver and
# one load there.
buffer_ports -inputs -outputs

# hold the spare groups where their stage put them
set spare_cells [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { set inst } else continue
}]
foreach inst $spare_cells { $inst setPlacementStatus FIRM }

# place for timing
global_placement -timing_driven -incremental -density $place(density) -random_seed $place(seed) -skip_io
foreach inst $spare_cells { $inst setPlacementStatus PLACED }

# return the port buffers to their pins
# Global placement pulls a port buffer toward its logic. Put it back beside its pin, so that the port net stays
# short and the views' output arcs index the chip's load, not the macro's own wire.
puts "place: [return_port_buffers] port buffers returned to their pins"
estimate_parasitics -placement

# repair slew, load and fanout
# The scan enable reaches every flop and gets its buffer tree here.
repair_design
estimate_parasitics -placement

# legalize
detailed_placement
estimate_parasitics -placement

# record the paths before setup repair
# These show where the logic itself is long, before sizing and buffering hide it.
file mkdir $build/reports
report_wns > $build/reports/place_unrepaired.rpt
report_tns >> $build/reports/place_unrepaired.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 40 -endpoint_path_count 1 -format end >> $build/reports/place_unrepaired.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $build/reports/place_unrepaired.rpt

# repair setup on the placed wires
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
check_placement
estimate_parasitics -placement

# save
write_db $build/place.odb
write_def $build/place.def
puts "place: done"

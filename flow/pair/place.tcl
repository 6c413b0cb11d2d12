# Placid-GCAL pair placement

source flow/pair/common.tcl
source flow/port_buffers.tcl
read_db $build/pdn.odb
read_sdc $pair(sdc)
set_wire_values
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# keep the seam as it is
# The nets between the copies join their pins by abutment, so no repair may buffer them.
set seam_nets 0
foreach net [$block getNets] {
    set copies [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] getName] eq $pair(block) ? 1 : [continue]} }]
    if {[llength $copies] == 2 && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set_dont_touch [get_nets [$net getName]]
        incr seam_nets
    }
}
puts "place: $seam_nets seam nets kept as they are"

# buffer the ports
# Every switching port gets a buffer next to its pin, as the chip expects one driver and one load there. The
# buffers are strong from the start, because the pair's own timing repair cannot see the copies' registers.
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
set port_buffers [lmap bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    [[lindex [$net getITerms] 0] getInst] getName
}]
set_dont_touch [get_cells $port_buffers]

# buffer the test controls
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get theirs by hand.
foreach port {test_mode scan_en} {
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name input_$port -net_name ${port}_buffered
}

# place for timing
global_placement -timing_driven -density $place(density) -random_seed $place(seed) -skip_io

# return the port buffers to their pins
puts "place: [return_port_buffers] port buffers returned to their pins"
estimate_parasitics -placement

# repair slew, load and fanout
repair_design
estimate_parasitics -placement
detailed_placement

# repair setup on the placed wires
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_corners place

# count the cells
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $pair(block) || [string match TAPCELL* $master]} continue
    incr cells
}
puts "place: $cells standard cells besides taps"

# save
write_db $build/place.odb
write_def $build/place.def
puts "place: done"

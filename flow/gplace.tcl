# Placid-GCAL first global placement

source flow/libraries.tcl
set build $::env(GCAL_BUILD)
read_db $build/scan.odb
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $place(dont_use)

# place for wire length alone
# This placement only gives the scan stitch its flop positions. Timing drives the next one.
global_placement -density $place(density) -random_seed $place(seed) -skip_io

# save
write_db $build/gplace.odb
write_def $build/gplace.def
puts "gplace: done"

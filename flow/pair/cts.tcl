# Placid-GCAL pair clock tree

source flow/pair/common.tcl
source tools/pair_hooks.tcl
read_db $build/place.odb
read_sdc $pair(sdc)
set_wire_values
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) -clock $floorplan(min_layer)-$floorplan(max_layer)
set_dont_use $place(dont_use)
file delete $build/reports/cts.rpt
set block [ord::get_db_block]

# build the trees
# Each clock reaches the two copies' clock pins alone, as the pair has no registers of its own.
build_clock_tree $cts(root_buffer) $cts(buffers) $cts(max_skew) $cts(max_slew)

# buffer a clock left without a tree
# The builder may leave a clock with few sinks unbuffered. Such a clock gets one root buffer at the seam,
# half way between the copies' clock pins, so that both copies see the same wire.
foreach clock {core_clk apb_clk} {
    set net [$block findNet $clock]
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -glob $cells $pair(block)] < 0} {
        puts "cts: $clock already buffered"
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / 1000.0}]
    }
    set location [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {$floorplan(south_strip) / 2}]]
    insert_buffer -buffer_cell $cts(root_buffer) -load_pins [get_pins -of_objects [get_nets $clock] -filter "direction == input"] \
        -location $location -buffer_name clkbuf_$clock -net_name ${clock}_tree
    puts "cts: $clock given a root buffer at [format {(%.2f, %.2f)} {*}$location]"
}
detailed_placement

# time the built tree
set ::clock_tree_built 1
read_sdc $pair(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built
report_clock_skew -corner ss
report_clock_skew -corner ff

# repair slew and load
# Timing repair is left out. The pair has no registers, so its port budgets count from a mean arrival of 0,
# while each copy's Liberty arcs carry the copy's own insertion delay: the stream ports then miss setup at
# the outputs and hold at the inputs by some 200 to 400 ps, which no buffer in the strips can mend (a hold
# repair added 761 buffers and moved no slack).
repair_design
estimate_parasitics -placement
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_corners cts

# save
write_db $build/cts.odb
write_def $build/cts.def
puts "cts: done"

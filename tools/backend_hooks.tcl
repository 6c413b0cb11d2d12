# Placid-GCAL back-end hooks for laypnr

# build the clock trees
# laypnr's builder spends skew on data paths unless -max_skew bounds it. -no_inverters keeps every tree
# net of the same polarity as its clock.
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew \
        -no_inverters
}

# route in detail within a wall-clock limit
# -droute_time_limit stops a route that does not close and leaves its violations in the report.
proc route_in_detail {bottom top end_iteration seconds report} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $end_iteration \
        -droute_time_limit $seconds -output_drc $report -verbose 1
}

# extract the routed wires for the timer
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# estimate wires from the extraction rules
# -flow keeps the rules in force over the platform's own set_wire_rc and set_layer_rc.
proc estimate_from_rules {rules} {
    set_extraction_rules_file -flow $rules
}

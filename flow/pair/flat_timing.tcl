# Placid-GCAL pair flat timing

source flow/pair/settings.tcl
set build build/gcal_pair
set copy_build [expr {[info exists ::env(GCAL_COPY_BUILD)] ? $::env(GCAL_COPY_BUILD) : "build/gcal2"}]
set corner $::env(GCAL_CORNER)

# read one corner
# One corner a session, so that no clock latency mixes corners, and the memory stays that of one.
set lib_dir $pair(platform)/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_$corners($corner)_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
foreach ram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} { read_liberty $lib_dir/$ram.lib }

# link both copies under the pair
read_verilog $copy_build/final.v
read_verilog $build/final.v
link_design $pair(top)
puts "flat: $corner linked with [llength [get_cells -hierarchical *]] cells"

# read the parasitics of every level, then the constraints
# The parasitics come first, because the port budgets pick their reference register by its clock arrival
# when the constraints are read.
read_spef $build/final_$corner.spef
foreach copy $pair(copies) {
    read_spef -path $copy $copy_build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $pair(sdc)
set_propagated_clock [all_clocks]

# report the whole design and the seam
set seam [get_pins [lmap bus {vis_in_valid vis_in_chan* vis_in_word* vis_in_data* res_in_valid res_in_chan* res_in_ant* res_in_data*} {
    string cat u_copy1/$bus
}]]
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "flat: %s setup WNS %.1f ps, hold WNS %.1f ps over the whole pair" $corner $setup_wns $hold_wns]
foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $seam -group_path_count 1] 0]
    if {$path eq ""} { error "flat: no $kind path through the seam" }
    puts [format "flat: %s %s through the seam, slack %.1f ps, from %s to %s" $corner $kind \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
file mkdir $build/reports
set report $build/reports/flat_$corner.rpt
report_checks -path_delay max -through $seam -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -through $seam -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# fail on a negative slack anywhere in the pair
if {$setup_wns < 0 || $hold_wns < 0} {
    error [format "flat: %s misses timing (setup %.1f ps, hold %.1f ps), see %s" $corner $setup_wns $hold_wns $report]
}
puts "flat: done"

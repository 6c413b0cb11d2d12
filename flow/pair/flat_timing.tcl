# Placid-GCAL pair flat timing

source flow/pair/settings.tcl
set build build/gcal_pair
set copy_build [expr {[info exists ::env(GCAL_COPY_BUILD)] ? $::env(GCAL_COPY_BUILD) : "build/gcal2"}]
set corner $::env(GCAL_CORNER)
set mode $::env(GCAL_MODE)
set modes [dict create func $pair(sdc) shift $pair(shift_sdc)]
if {![dict exists $modes $mode]} { error "flat: no mode $mode, only [dict keys $modes]" }

# read one corner
# One corner and one mode a session, so that no clock latency or port budget mixes corners or modes, and the
# memory stays that of one.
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
puts "flat: $corner $mode linked with [llength [get_cells -hierarchical *]] cells"

# read the parasitics of every level, then the constraints
# The parasitics come first, because the port budgets of either mode pick their reference register by its
# clock arrival when the constraints are read.
read_spef $build/final_$corner.spef
foreach copy $pair(copies) {
    read_spef -path $copy $copy_build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc [dict get $modes $mode]
set_propagated_clock [all_clocks]

# pins to report
# The seam carries the stream in both modes; shift also times every chain through the copies' scan pins.
set through [dict create "the seam" [get_pins [lmap bus {
    vis_in_valid vis_in_chan* vis_in_word* vis_in_data* res_in_valid res_in_chan* res_in_ant* res_in_data*
} { string cat u_copy1/$bus }]]]
if {$mode eq "shift"} {
    dict set through "the copies' scan inputs" [get_pins {u_copy0/scan_in* u_copy1/scan_in*}]
    dict set through "the copies' scan outputs" [get_pins {u_copy0/scan_out* u_copy1/scan_out*}]
}

# report the whole design
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "flat: %s %s setup WNS %.1f ps, hold WNS %.1f ps over the whole pair" $corner $mode $setup_wns $hold_wns]

# report the worst path through each group of pins
dict for {name pins} $through {
    foreach {kind delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} { error "flat: $corner $mode has no $kind path through $name" }
        puts [format "flat: %s %s %s through %s, slack %.1f ps, from %s to %s" $corner $mode $kind $name \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# write the report
file mkdir $build/reports
set report $build/reports/flat_${corner}_$mode.rpt
file delete $report
dict for {name pins} $through {
    report_checks -path_delay max -through $pins -fields {slew cap} -digits 1 >> $report
    report_checks -path_delay min -through $pins -fields {slew cap} -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
if {![file exists $report] || [file size $report] == 0} { error "flat: $corner $mode wrote no report to $report" }

# fail on a negative slack anywhere in the pair
if {$setup_wns < 0 || $hold_wns < 0} {
    error [format "flat: %s %s misses timing (setup %.1f ps, hold %.1f ps), see %s" $corner $mode \
        $setup_wns $hold_wns $report]
}
puts "flat: $corner $mode done"

# Placid-GCAL placement reports

source flow/libraries.tcl
set build $::env(GCAL_BUILD)
set stage $::env(GCAL_STAGE)
read_db $build/$stage.odb
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
estimate_parasitics -placement
file mkdir $build/reports
set out [open $build/reports/$stage.rpt w]
proc say {text} { puts $::out $text; puts "report: $text" }

# count cells and area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts {cells 0 slvt 0 physical 0 macros 0 registers 0}
set areas {cells 0.0 macros 0.0 physical 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts physical
        dict set areas physical [expr {[dict get $areas physical] + $area}]
    } else {
        dict incr counts cells
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
        if {[regexp {^(SDF|DFF|ICG)} $name]} { dict incr counts registers }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]
say [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
say [format "cells: %d standard cells of %.1f um2 (%d flops and clock gates), %d macros of %.1f um2, %d taps and end caps of %.1f um2" \
    [dict get $counts cells] [dict get $areas cells] [dict get $counts registers] \
    [dict get $counts macros] [dict get $areas macros] [dict get $counts physical] [dict get $areas physical]]
say [format "utilization: %.2f%% of the core (cells and macros), %.2f%% with taps" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}] \
    [expr {100 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas physical]) / $core_area}]]
say [format "slvt: %d of %d standard cells, %.1f%%" [dict get $counts slvt] [dict get $counts cells] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# setup and hold at SS
say [format "setup: worst slack %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
say [format "hold: worst slack %.1f ps, TNS %.1f ps (ideal clocks)" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Path objects give seconds.
set unit 1e-12

# sort the late paths by class
# Each endpoint's worst path falls in the first class that fits: the stream ports, a read from an SRAM, the
# lane accumulators, the update unit, the broadcast, and the rest as control.
proc path_class {path_end} {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    set names [list [get_full_name $start] [get_full_name $end]]
    foreach name $names {
        if {[regexp {^(vis|res)_(in|out)_} $name]} { return stream }
    }
    if {![$start is_top_level_port] && [[[$start instance] liberty_cell] name] in $::design(rams)} { return sram }
    foreach pattern $::report(lane) { if {[string match $pattern [lindex $names 1]]} { return lane } }
    foreach pattern $::report(update) { if {[string match $pattern [lindex $names 1]]} { return update } }
    foreach pattern $::report(broadcast) { if {[string match $pattern [lindex $names 1]]} { return broadcast } }
    return control
}
set classes {stream sram lane update broadcast control}
set found [dict create]
foreach class $classes { dict set found $class {} }
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
    dict lappend found [path_class $path_end] $path_end
}
say "setup paths by class (worst path of each endpoint, delay from the launching edge):"
foreach class $classes {
    set ends [dict get $found $class]
    set total 0.0
    set failing 0
    foreach path_end $ends {
        if {[$path_end slack] < 0} {
            set total [expr {$total + [$path_end slack]}]
            incr failing
        }
    }
    say [format "  %-8s %6d endpoints, %6d failing, worst %8.1f ps, TNS %10.1f ps" $class [llength $ends] \
        $failing [expr {[llength $ends] ? [[lindex $ends 0] slack] / $unit : 0}] [expr {$total / $unit}]]
    foreach path_end [lrange $ends 0 [expr {$report(paths) - 1}]] {
        set levels 0
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] eq "output"} { incr levels }
        }
        if {![[$path_end startpoint] is_top_level_port]} { incr levels -1 }
        say [format "           %8.1f ps  %4d levels  %7.1f ps  %s -> %s" [expr {[$path_end slack] / $unit}] $levels \
            [expr {[$path_end data_arrival_time] / $unit}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
}
close $out

# write the worst path of each class in full
set out [open $build/reports/$stage.paths.rpt w]
close $out
foreach class $classes {
    set ends [dict get $found $class]
    if {![llength $ends]} continue
    set path_end [lindex $ends 0]
    set to [get_full_name [$path_end endpoint]]
    set to_object [expr {[[$path_end endpoint] is_top_level_port] ? [get_ports $to] : [get_pins $to]}]
    puts "report: class $class in full"
    report_checks -path_delay max -to $to_object -fields {slew cap fanout} -digits 1 >> $build/reports/$stage.paths.rpt
}
puts "report: done"

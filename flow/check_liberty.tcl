# Placid-GCAL Liberty view check

# Look for tcllib where Debian puts it, because the layout tool's own package path leaves it out.
if {[catch {package require json}]} {
    lappend auto_path /usr/share/tcltk
    package require json
}
set corner $::env(GCAL_VIEW_CORNER)
set ::env(GCAL_CORNERS) $corner
source flow/backend_common.tcl
set build $::env(GCAL_BUILD)
set liberty [expr {[info exists ::env(GCAL_LIBERTY)] ? $::env(GCAL_LIBERTY) : "$build/views/gcal_$corner.lib"}]
set spef $build/final_$corner.spef
set limit_ps 5.0
set limit_percent 3.0
set failures {}
foreach file [list $build/final.odb $spef $liberty $build/views/gcal_views.sdc] {
    if {![file exists $file]} { error "check_liberty: $file is missing" }
}

# read the view's timing groups
# Tables are kept as {variables indices values}. Early delay arcs are the groups with an sdf_cond.
proc numbers {text} {
    lmap value [split [string map {\" "" " " ""} $text] ,] { expr {double($value)} }
}

proc read_view {file} {
    set source [open $file]
    set text [read $source]
    close $source
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\s*\n} $text {} text
    set stack {}
    set templates {}
    set arcs {}
    set units {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group name]} {
            set name [string trim $name {" }]
            lappend stack [list $group $name]
            switch $group {
                lu_table_template { set template [dict create name $name variables {} indices {}] }
                pin { set pin $name }
                timing { set timing [dict create related "" type "" early 0 tables {}] }
                default {
                    if {[lindex $stack end-1 0] eq "timing"} {
                        set table [dict create kind $group template $name indices {} values {}]
                    }
                }
            }
            continue
        }
        if {$line eq "\}"} {
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            if {$group eq "lu_table_template"} {
                dict set templates $name $template
            } elseif {$group eq "timing"} {
                dict set arcs [incr ::arc_groups] [dict merge $timing [dict create pin $pin]]
            } elseif {[lindex $stack end 0] eq "timing"} {
                set variables {}
                set indices [dict get $table indices]
                if {[dict get $table template] ne "scalar"} {
                    set shape [dict get $templates [dict get $table template]]
                    set variables [dict get $shape variables]
                    if {![llength $indices]} { set indices [dict get $shape indices] }
                }
                dict set timing tables [dict get $table kind] [list $variables $indices [dict get $table values]]
            }
            continue
        }
        set group [lindex $stack end 0]
        if {$group eq "library" && [regexp {^(time_unit|capacitive_load_unit)\s*[:(]\s*(.*?)\s*\)?\s*;$} $line -> key value]} {
            dict set units $key [string map {\" "" " " ""} $value]
        } elseif {$group eq "lu_table_template" && [regexp {^variable_\d\s*:\s*(\w+)\s*;$} $line -> variable]} {
            dict lappend template variables $variable
        } elseif {$group eq "lu_table_template" && [regexp {^index_\d\s*\((.*)\)\s*;$} $line -> list]} {
            dict lappend template indices [numbers $list]
        } elseif {$group eq "timing" && [regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;$} $line -> related]} {
            dict set timing related $related
        } elseif {$group eq "timing" && [regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
            dict set timing type $type
        } elseif {$group eq "timing" && [regexp {^sdf_cond\s*:} $line]} {
            dict set timing early 1
        } elseif {[lindex $stack end-1 0] eq "timing" && [regexp {^index_\d\s*\((.*)\)\s*;$} $line -> list]} {
            dict lappend table indices [numbers $list]
        } elseif {[lindex $stack end-1 0] eq "timing" && [regexp {^values\s*\((.*)\)\s*;$} $line -> list]} {
            set rows [regexp -all -inline {"[^"]*"} $list]
            dict set table values [lmap row $rows { numbers $row }]
        }
    }
    list $units $arcs
}

# interpolate a table at one point, extrapolating past its ends as the timer does
proc between {axis x} {
    if {[llength $axis] == 1} { return [list 0 0 0.0] }
    set i 0
    while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} { incr i }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis $i+1]
    list $i [expr {$i + 1}] [expr {($x - $x0) / ($x1 - $x0)}]
}

proc look_up {table point} {
    lassign $table variables indices values
    if {![llength $variables]} { return [lindex $values 0 0] }
    set where {}
    foreach variable $variables axis $indices {
        if {![dict exists $point $variable]} { error "check_liberty: no value for the table variable $variable" }
        lappend where [between $axis [dict get $point $variable]]
    }
    lassign [lindex $where 0] i0 i1 fraction0
    if {[llength $variables] == 1} {
        set row [lindex $values 0]
        return [expr {[lindex $row $i0] + $fraction0 * ([lindex $row $i1] - [lindex $row $i0])}]
    }
    lassign [lindex $where 1] j0 j1 fraction1
    set low [expr {[lindex $values $i0 $j0] + $fraction1 * ([lindex $values $i0 $j1] - [lindex $values $i0 $j0])}]
    set high [expr {[lindex $values $i1 $j0] + $fraction1 * ([lindex $values $i1 $j1] - [lindex $values $i1 $j0])}]
    expr {$low + $fraction0 * ($high - $low)}
}

lassign [read_view $liberty] units groups
if {[dict get $units time_unit] ne "1ps" || [dict get $units capacitive_load_unit] ne "1,fF"} {
    error "check_liberty: $liberty has units $units, not ps and fF"
}
set view {}
set skipped {}
dict for {id group} $groups {
    set pin [dict get $group pin]
    set clock [dict get $group related]
    set type [dict get $group type]
    switch $type {
        setup_rising - hold_rising {
            set class [expr {$type eq "setup_rising" ? "setup" : "hold"}]
            foreach {kind edge} {rise_constraint rise fall_constraint fall} {
                if {[dict exists $group tables $kind]} {
                    dict set view [list $pin $clock $class $edge] [dict get $group tables $kind]
                }
            }
        }
        rising_edge {
            set class [expr {[dict get $group early] ? "output min" : "output max"}]
            foreach {kind edge} {cell_rise rise cell_fall fall} {
                if {[dict exists $group tables $kind]} {
                    dict set view [list $pin $clock $class $edge] [dict get $group tables $kind]
                }
            }
        }
        min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path {
            dict incr skipped $type
        }
        default { lappend failures "check_liberty: $pin has a $type arc, which this check does not compare" }
    }
}
puts "check_liberty: read [dict size $view] port arcs from $liberty"

# read the macro as the views were written
# The constraints are the functional SDC without its port drivers, filtered exactly as for the views.
read_db $build/final.odb
set source [open $views(sdc)]
set text [read $source]
close $source
set copy_text ""
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell} $line]} { append copy_text $line \n }
}
file mkdir $build/check_liberty
set copy [open $build/check_liberty/gcal_views_$corner.sdc w]
puts -nonewline $copy $copy_text
close $copy
set source [open $build/views/gcal_views.sdc]
if {[read $source] ne $copy_text} { lappend failures "check_liberty: the views were written from other constraints than $views(sdc)" }
close $source
set ::clock_tree_built 1
read_sdc $build/check_liberty/gcal_views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# take the cell derates of the constraints
# The timer derates a Liberty cell's delay arcs at the chip as it does every cell, but not its setup and hold
# constraints, so the view holds delays without the derate and constraints with it.
set derate(max) 1.0
set derate(min) 1.0
foreach line [split $copy_text \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side value]} {
        set derate([expr {$side eq "late" ? "max" : "min"}]) $value
    }
}
puts "check_liberty: delay arcs of the view are derated by $derate(max) late and $derate(min) early"

# measure the port arcs on the macro
# Each figure counts from the clock port, so it holds the clock insertion, as the view's arcs do.
proc paths {args} {
    with_output_to_variable report [list report_checks {*}$args -format json -digits 6]
    if {[string first "\{\"checks\"" $report] < 0} { return {} }
    set text [string range $report [string first "\{\"checks\"" $report] end]
    dict get [json::json2dict $text] checks
}

proc ps {seconds} { expr {$seconds * 1e12} }

set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }] }
set measured {}
set unconstrained 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach edge {rise fall} {
            foreach {side class} {max setup min hold} {
                set worst ""
                foreach path [paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
                    foreach field {source_path target_clock_path margin data_arrival_time} {
                        if {![dict exists $path $field]} { error "check_liberty: no $field in the path from $name" }
                    }
                    set start [lindex [dict get $path source_path] 0]
                    set clock_path [dict get $path target_clock_path]
                    set data [ps [expr {[dict get $path data_arrival_time] - [dict get $start arrival]}]]
                    set latency [ps [expr {[dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]}]]
                    # The report gives the margin as the clock arrival less the required time, so a hold time
                    # stands in it with its sign turned.
                    set margin [ps [dict get $path margin]]
                    set value [expr {$class eq "setup" ? $data - $latency + $margin : $latency - $margin - $data}]
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                        set point [dict create related_pin_transition [ps [dict get [lindex $clock_path 0] slew]] \
                            constrained_pin_transition [ps [dict get $start slew]]]
                    }
                }
                if {$worst ne ""} { dict set measured [list $name $clock_name $class $edge] [list $worst $point] }
            }
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach edge {rise fall} {
            foreach {side class} {max "output max" min "output min"} {
                set found [paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                # Take the unconstrained path where a false path leaves out the check, since the view still
                # has the arc.
                if {![llength $found] && [dict exists $view [list $name $clock_name $class $edge]]} {
                    set found [lmap path [paths -${edge}_to $port -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1] {
                        if {[dict get $path source_clock] ne $clock_name} continue
                        incr unconstrained
                        set path
                    }]
                }
                set worst ""
                foreach path $found {
                    set clock_path [dict get $path source_clock_path]
                    set value [ps [expr {[dict get $path data_arrival_time] - [dict get [lindex $clock_path 0] arrival]}]]
                    if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                        set worst $value
                        set point [dict create input_net_transition [ps [dict get [lindex $clock_path 0] slew]] \
                            total_output_net_capacitance $load]
                    }
                }
                if {$worst ne ""} { dict set measured [list $name $clock_name $class $edge] [list $worst $point] }
            }
        }
    }
}
puts "check_liberty: measured [dict size $measured] port arcs on the macro, $unconstrained of them on paths without a check"

# compare every arc
set classes {setup hold "output max" "output min"}
foreach class $classes { set closest($class) {} }
foreach key [lsort -unique [concat [dict keys $view] [dict keys $measured]]] {
    lassign $key pin clock class edge
    set label "$pin $edge from $clock"
    if {![dict exists $view $key]} {
        lappend failures "check_liberty: $class $label is timed on the macro but missing from the view"
        continue
    }
    if {![dict exists $measured $key]} {
        lappend failures "check_liberty: $class $label is in the view but not timed on the macro"
        continue
    }
    lassign [dict get $measured $key] macro point
    set model [look_up [dict get $view $key] $point]
    if {$class eq "output max"} { set model [expr {$model * $derate(max)}] }
    if {$class eq "output min"} { set model [expr {$model * $derate(min)}] }
    set difference [expr {$model - $macro}]
    set limit [expr {max($limit_ps, $limit_percent / 100.0 * abs($macro))}]
    set percent [expr {abs($macro) > 0 ? 100.0 * $difference / abs($macro) : 0.0}]
    set share [expr {abs($difference) / $limit}]
    if {$share > 1.0} {
        lappend failures [format "check_liberty: %s %s: view %.2f ps, macro %.2f ps, off by %.2f ps (%.2f%%), limit %.2f ps" \
            $class $label $model $macro $difference $percent $limit]
    }
    dict incr count $class
    if {![llength $closest($class)] || $share > [lindex $closest($class) 0]} {
        set closest($class) [list $share $difference $percent $label $model $macro]
    }
}

# report the worst arc of each class
foreach class $classes {
    if {![llength $closest($class)]} {
        lappend failures "check_liberty: no $class arc was compared"
        continue
    }
    lassign $closest($class) share difference percent label model macro
    puts [format "check_liberty: %s %-10s %3d arcs, worst %+.2f ps (%+.2f%%) at %s (view %.2f, macro %.2f ps)" \
        $corner $class [dict get $count $class] $difference $percent $label $model $macro]
}
dict for {type number} $skipped { puts "check_liberty: not compared: $number $type groups" }
foreach line [lrange $failures 0 29] { puts $line }
if {[llength $failures] > 30} { puts "check_liberty: [expr {[llength $failures] - 30}] more misses" }
if {[llength $failures]} {
    puts "check_liberty: $corner FAIL ([llength $failures] misses)"
    exit 1
}
puts "check_liberty: $corner PASS"

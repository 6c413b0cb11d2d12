# Placid-GCAL clock insertion and skew

set ::env(GCAL_CORNERS) $::env(GCAL_CLOCK_CORNERS)
source flow/backend_common.tcl
set build $::env(GCAL_BUILD)
set stage $::env(GCAL_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $synth(sdc)
source $design(platform)/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_propagated_clock [all_clocks]
if {[info exists ::env(GCAL_SPEF)]} {
    read_spef $::env(GCAL_SPEF)
} else {
    estimate_parasitics -placement
}

# collect the sinks
# Every register and SRAM clock pin of core_clk counts. Clock gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    lappend sinks $pin
}
set port_registers {}
foreach pin $sinks {
    set name [get_full_name [get_property $pin instance]]
    foreach pattern $cts(port_registers) {
        if {[string match $pattern $name]} { dict set port_registers $name 1 }
    }
}

if {![dict size $port_registers]} { error "clock report: no register matches $cts(port_registers)" }

# read each sink's arrival
# The arrival of a pin is the midpoint of its early and late rising arrivals, as the port budgets take it.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock report: no rising core_clk arrival at [get_full_name $pin]"
    }
    return [list [expr {($early + $late) / 2}] $late]
}
file mkdir $build/reports
set out [open $build/reports/${stage}_clock.rpt w]
set failed 0
foreach corner $corners(loaded) {
    set low 1e9
    set high -1e9
    set latest -1e9
    set total 0.0
    set ram_low 1e9
    set ram_high -1e9
    set times {}
    foreach pin $sinks {
        lassign [arrival $pin $corner] middle late
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        set latest [expr {max($latest, $late)}]
        set total [expr {$total + $middle}]
        if {[get_property [get_property $pin instance] ref_name] in $design(rams)} {
            set ram_low [expr {min($ram_low, $middle)}]
            set ram_high [expr {max($ram_high, $middle)}]
        }
        dict set times [get_full_name [get_property $pin instance]] $middle
    }
    if {$ram_high < $ram_low} { error "clock report: no SRAM clock pin among the sinks of core_clk" }
    set mean [expr {$total / [llength $sinks]}]
    set port_off 0.0
    dict for {name -} $port_registers {
        if {[dict exists $times $name]} { set port_off [expr {max($port_off, abs([dict get $times $name] - $mean))}] }
    }
    set pass [expr {$latest <= $cts(latency_limit) && $high - $low <= $cts(skew_limit) && $port_off <= $cts(port_register_offset)}]
    if {!$pass} { set failed 1 }
    set line [format "clock: %s core_clk %d sinks, insertion %.1f ps (latest late arrival %.1f ps), skew %.1f ps, mean %.1f ps, SRAMs %.1f to %.1f ps, %d port registers within %.1f ps of the mean: %s" \
        $corner [llength $sinks] $high $latest [expr {$high - $low}] $mean $ram_low $ram_high [dict size $port_registers] $port_off [expr {$pass ? "pass" : "FAIL"}]]
    puts $line
    puts $out $line
    set ranked [lsort -real -stride 2 -index 1 $times]
    foreach {name time} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
        puts $out [format "  %8.1f ps  %s" $time $name]
    }
}
close $out
if {$failed} {
    error "clock: FAIL, limits $cts(latency_limit) ps insertion, $cts(skew_limit) ps skew, port registers within $cts(port_register_offset) ps of the mean"
}

# Placid-GCAL release 1.2 spliced layout and its timing

source flow/backend_common.tcl
source tools/backend_hooks.tcl
source flow/eco2/settings.tcl
set build $::env(GCAL_BUILD)
set platform $design(platform)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram $design(rams) { read_lef $platform/lef/$ram.lef }
read_def $build/eco.def
set block [ord::get_db_block]

# hold the spares again
# The DEF carries no dont_touch, so every spare cell, used or not, gets it back for later changes.
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
puts "eco: $spares spare cells held"

# check the routing
drt::check_drc -output_file $build/reports/eco_check.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [set file [open $build/reports/eco_check.rpt]]]]]
close $file
puts "eco: $markers rule markers"
write_db $build/eco.odb

# time the change in both modes
file delete $build/reports/eco.rpt $build/reports/eco_shift.rpt
set ::clock_tree_built 1
read_sdc $synth(sdc)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_for_timing $platform/$finish(rules)
report_corners eco
report_checks -path_delay min -through [get_nets eco2_*] -group_path_count 5 -format end
report_checks -path_delay max -through [get_nets eco2_*] -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

# list the pins of the changed nets over the slew limit, with their places
set slow [open $build/reports/eco_slow.txt w]
set changed [open $build/reports/changed_nets.txt]
set slow_pins 0
foreach line [split [string trim [read $changed]] \n] {
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $eco2(slew_limit)} {
            lassign [$iterm getAvgXY] found x y
            puts $slow "[$net getName] $name $slew $x $y"
            incr slow_pins
        }
    }
}
close $changed
close $slow
puts "eco: $slow_pins pins of the changed nets over $eco2(slew_limit) ps of slew"
read_sdc -mode shift $eco(shift_sdc)
set_propagated_clock [all_clocks]
extract_for_timing $platform/$finish(rules)
report_corners eco_shift
if {$markers || $slow_pins} { error "eco: $markers rule markers and $slow_pins slow pins in the spliced layout" }
puts "eco: done"

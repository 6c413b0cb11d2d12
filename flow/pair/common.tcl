# Placid-GCAL pair libraries and corners

source flow/pair/settings.tcl
set build build/gcal_pair

# read the corners
# Each corner reads the LVT and SLVT cells of its process point and the copy's view of the same corner.
set corners(loaded) [expr {[info exists ::env(GCAL_CORNERS)] ? $::env(GCAL_CORNERS) : $corners(names)}]
define_corners {*}$corners(loaded)
set lib_dir $pair(platform)/lib/NLDM
foreach corner $corners(loaded) {
    foreach flavour {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_$corners($corner)_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} { read_liberty -corner $corner $lib }
        }
    }
    read_liberty -corner $corner $pair(views)/$pair(block)_$corner.lib
}

# read the physical views
proc read_physical {} {
    set platform $::pair(platform)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $::pair(views)/$::pair(block).lef
}

# set the wire values
# M8 and M9 get the resistance that the platform leaves out, so that the grid can be analysed.
proc set_wire_values {} {
    source $::pair(platform)/setRC.tcl
    set_layer_rc -layer M8 -resistance $::pdn(m8_resistance) -capacitance 1.47030E-01
    set_layer_rc -layer M9 -resistance $::pdn(m9_resistance) -capacitance 1.47030E-01
    set_wire_rc -clock -layer $::cts(wire_layer)
}

# report slack at every corner
proc report_corners {stage} {
    file mkdir $::build/reports
    set out [open $::build/reports/$stage.rpt a]
    foreach corner $::corners(loaded) {
        set line [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
        puts $line
        puts $out $line
    }
    close $out
}

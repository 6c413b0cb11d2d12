# Placid-GCAL back-end corners and reports

source flow/settings.tcl
source flow/backend_settings.tcl

# read the corners
# GCAL_CORNERS may name others, such as one corner alone for a timing view.
set corners(loaded) [expr {[info exists ::env(GCAL_CORNERS)] ? $::env(GCAL_CORNERS) : $corners(names)}]
define_corners {*}$corners(loaded)
set lib_dir $design(platform)/lib/NLDM
foreach corner $corners(loaded) {
    set corners(libraries,$corner) {}
    foreach flavour {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_$corners($corner)_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} { lappend corners(libraries,$corner) $lib }
        }
    }
    foreach ram $design(rams) { lappend corners(libraries,$corner) $lib_dir/$ram.lib }
    foreach lib $corners(libraries,$corner) { read_liberty -corner $corner $lib }
}

# report slack at every corner
# A mode read after the first gets scenes of its own, named with a prefix.
proc report_corners {stage {prefix ""}} {
    file mkdir $::build/reports
    set out [open $::build/reports/$stage.rpt a]
    foreach corner $::corners(loaded) {
        set scene $prefix$corner
        set line [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        puts $line
        puts $out $line
    }
    close $out
}

# Placid-GCAL libraries

source flow/settings.tcl

# timing views, LVT first, SLVT counted, SRAMs last
set lib_dir $design(platform)/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
foreach ram $design(rams) { read_liberty $lib_dir/$ram.lib }

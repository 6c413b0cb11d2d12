# Placid-GCAL layout flow
# Read the functional constraints, then free the test controls. The scan enable then selects both paths
# into every flop and the clock gates pass the clock in either state, so that placement and repair also fix
# hold on the shift paths and on the registers behind the gates.
source [file join [file dirname [info script]] gcal_func.sdc]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Placid-GCAL layout flow

# keep stream slack for the pair
# The stream port delays are 20 ps above the specification's here, so that the pair's port buffers and the
# wire across its strips still fit in its 400 ps.
set stream_margin 20

# functional constraints with free test controls
# The scan enable then selects both paths into every flop and the clock gates pass the clock in either state,
# so that placement and repair also fix hold on the shift paths and on the registers behind the gates.
source [file join [file dirname [info script]] gcal_func.sdc]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

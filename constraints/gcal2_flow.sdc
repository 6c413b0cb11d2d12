# Placid-GCAL release 2.0 layout flow
# Times are in ps, as in the ASAP7 cell libraries.

# keep stream slack for the pair
# The stream port delays are 40 ps above the specification's here. With release 1.0's 20 ps, release 2.0's
# stream ports came out 10 to 16 ps short in the pair's flat timing at the slow corner, where the pair's input
# buffer alone takes 22.6 ps.
set stream_margin 40

# functional constraints with free test controls, as for release 1.0
source [file join [file dirname [info script]] gcal_func.sdc]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# keep scan output slack for the pair
# The functional bound of the scan outputs counts the clock insertion before the last flop of each chain. In the
# pair, the pair's own tree comes before the macro's and adds about 100 to 130 ps at the slow corner, so the
# layout bounds the scan outputs 150 ps inside one core period.
set scan_out_margin 150
set_max_delay [expr {$core_period - $scan_out_margin}] -to [get_ports scan_out*]

# Placid-GCAL functional mode
# Times are in ps and loads in fF, as in the ASAP7 cell libraries.

set core_period 740.7
set apb_period 10000.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register file clock
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold the scan and clock-gate test controls in their functional state.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the SRAMs, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# stream ports
# A stream margin set ahead of this file raises both stream port delays by that much. Only the layout flow
# sets one.
if {![info exists stream_margin]} {
    set stream_margin 0
}
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {vis_in_* res_in_*}]
set stream_outputs [get_ports {vis_out_* res_out_*}]
set_input_delay {*}$core_outside -max [expr {400 + $stream_margin}] $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max [expr {400 + $stream_margin}] $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB port and interrupt
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Bound the copy number straps to one core period and drop their hold check. They are tied at the chip level
# and never change while either clock runs, so the specification gives them no budget.
set_max_delay $core_period -from [get_ports copy_id*]
set_false_path -hold -from [get_ports copy_id*]

# Bound the scan pins to one core period and drop their hold check. The specification gives them no budget in
# functional mode, where they carry no data, and the shift mode times them against their chain's clock.
set_max_delay $core_period -from [get_ports scan_in*]
set_max_delay $core_period -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Bound each reset input to one core period and drop its hold check, because the pin is asynchronous and is
# released through a synchronizer in its own domain.
set_max_delay $core_period -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Bound every path from apb_clk into core_clk to one core period and drop its hold check. These are the
# configuration toggle and the reset acknowledge into their two-flop synchronizers, and the held configuration
# words, which the core shadow loads only after the toggle has passed its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound every path from core_clk into apb_clk to one core period and drop its hold check. These are the
# Gray-coded event counters, whose bits must not skew by more than a source period, and the reset indication,
# the configuration acknowledge and the capture state, each into a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Placid-GCAL scan shift mode
# Times are in ps and loads in fF, as in the ASAP7 cell libraries.

set shift_period 10000.0
set core_period 740.7

# core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register file clock
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Select the scan path on every flop and open every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# core clock ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {vis_in_* res_in_*}]
set core_outputs [get_ports {vis_out_* res_out_*}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register file clock ports
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Chains 0 to 15 shift on core_clk and chain 16 on apb_clk.
for {set chain 0} {$chain < 17} {incr chain} {
    set outside [expr {$chain < 16 ? $core_outside : $apb_outside}]
    set_input_delay {*}$outside -max 5000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Bound the copy number straps to one core period and drop their hold check, as in functional mode. They are
# tied at the chip level and feed registers of both clocks, so a port delay on either clock would be capped by
# the bound between the clocks.
set_max_delay $core_period -from [get_ports copy_id*]
set_false_path -hold -from [get_ports copy_id*]

# Bound each reset input to one core period and drop its hold check, because the pin is asynchronous and is
# released through a synchronizer in its own domain.
set_max_delay $core_period -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Bound every path from apb_clk into core_clk to one core period and drop its hold check, as in functional
# mode, because the synchronizers and the held configuration words see the same wires in either mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound every path from core_clk into apb_clk to one core period and drop its hold check, as in functional
# mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Placid-GCAL back-end settings

# corners
# Each corner reads the LVT and SLVT cell views of its process point and the SRAMs' only (typical) view.
set corners(names) {ss ff}
set corners(ss) SS
set corners(tt) TT
set corners(ff) FF
set corners(views) {ss tt ff}

# clock tree
set cts(wire_layer) M5
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(max_skew) 30
set cts(max_slew) 50
set cts(sram_clock_pin) clk
set cts(sram_buffer) BUFx6f_ASAP7_75t_L
set cts(sram_buffer_offset) 2.0
set cts(setup_margin) 10
set cts(hold_margin) 5
set cts(dont_use) {SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set cts(latency_limit) 380
set cts(skew_limit) 60
set cts(port_register_offset) 30
set cts(port_registers) {u_load.fwd_* u_result.res_out_*}

# global route
set grt(layer_adjustment) {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1}
set grt(setup_margin) 5
set grt(hold_margin) 5
set grt(antenna_margin) 10

# detailed route
set drt(time_limit) 6000
set drt(end_iteration) 64

# routed ECO
set eco(setup_margin) 5
set eco(hold_margin) 3
set eco(time_limit) 1800
set eco(shift_sdc) constraints/gcal_shift.sdc

# finish
set finish(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set finish(rules) rcx_patterns.rules

# stream and GDS
set gds(tech) KLayout/asap7.lyt
set gds(cells) {asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds}

# views
set views(sdc) constraints/gcal_func.sdc

# level settings
# A level built from other sources, such as release 2.0, names a file that changes some of the rows above.
if {[info exists ::env(GCAL_LEVEL_SETTINGS)]} { source $::env(GCAL_LEVEL_SETTINGS) }

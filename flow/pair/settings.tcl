# Placid-GCAL pair settings

# design
set pair(top) gcal_pair
set pair(block) gcal
set pair(copies) {u_copy0 u_copy1}
set pair(platform) $::env(FLOW_HOME)/platforms/asap7
set pair(views) [expr {[info exists ::env(GCAL_VIEWS)] ? $::env(GCAL_VIEWS) : "build/gcal2/views"}]
set pair(netlist) build/gcal_pair/synth/gcal_pair.v
set pair(sdc) constraints/gcal_pair_func.sdc
set pair(shift_sdc) constraints/gcal_pair_shift.sdc

# corners
set corners(names) {ss ff}
set corners(ss) SS
set corners(tt) TT
set corners(ff) FF
set corners(views) {ss tt ff}

# floorplan
# Strip widths are whole multiples of 0.432 um and the south strip of 8.64 um, so that the copies' feet lie
# on the site, row, M5 and M6 grids at once.
set floorplan(site) asap7sc7p5t
set floorplan(west_strip) 16.416
set floorplan(east_strip) 16.416
set floorplan(south_strip) 8.64
set floorplan(halo) 1.0
set floorplan(tap_distance) 25
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(stream_layer) M6
set floorplan(south_layer) M5
set floorplan(south_pin_tracks) 4
set floorplan(min_layer) M2
set floorplan(max_layer) M6

# power grid
# The strips' M6 straps take their sizes from the copy's supply pins on pdn(copy_layer).
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 2.0
set pdn(copy_layer) M6
# M7 and M9 pitches are targets that the flow rounds to divide the copy's width, and the M8 pitch is the
# copy's own M6 pitch. Sized by static drop runs with each copy at 208 mW at 0.7 V.
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.072
set pdn(m7_pitch) 3.24
set pdn(m8_width) 0.96
set pdn(m8_spacing) 0.5
set pdn(m9_width) 0.96
set pdn(m9_spacing) 0.5
set pdn(m9_pitch) 3.24
set pdn(m6_m7_cut_pitch) {0.078 0.078}
set pdn(m8_m9_cut_pitch) {0.114 0.114}
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# placement
set place(density) 0.5
set place(seed) 1
set place(port_buffer) BUFx6f_ASAP7_75t_L
set place(dont_use) {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# clock tree
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(wire_layer) M5
set cts(max_skew) 10
set cts(max_slew) 50

# routing
set grt(layer_adjustment) {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1}
set drt(end_iteration) 64
set drt(time_limit) 2400

# finish
set finish(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set finish(rules) rcx_patterns.rules

# Placid-GCAL flow settings

# design
set design(top) gcal
set design(threads) 8
set design(platform) $::env(FLOW_HOME)/platforms/asap7
set design(rams) {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}

# synthesis
set synth(sdc) constraints/gcal_flow.sdc
# Keep out DFFHQx4, which has no scan twin, and the scan flops, which the layout swaps in. Price the SLVT
# twins up so that they stay well under a quarter of the cells.
set synth(dont_use) {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set synth(effort) medium
set synth(leak_price) 0.3

# floorplan
set floorplan(site) asap7sc7p5t
set floorplan(utilization) 0.66
set floorplan(aspect) 0.5
set floorplan(core_margin) 1.08
set floorplan(edge_keepout) 0.016
set floorplan(sram_channel) 6.0
set floorplan(cluster_channel) 6.0
set floorplan(halo) 1.0
set floorplan(stream_layer) M6
set floorplan(stream_pin_tracks) 2
set floorplan(south_layer) M5
set floorplan(south_pin_tracks) 4
set floorplan(tap_distance) 25
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
# Route signals from M2, as M1 holds the cell pins and the rails.
set floorplan(min_layer) M2
set floorplan(max_layer) M6

# power grid
# Most of the drop lies in the thin M1 and M2 rails between M5 straps, so the M5 straps stand every 2.7 um.
# At 0.312 um they meet the SRAMs' supply bars with arrays of the kit's fixed vias, whose M4 pads are one
# track high; at 0.216 um the generated vias take the bars' whole height, which the kit's deck forbids. The
# M6 straps keep the kit's 5.4 um pitch, and their offset puts the last pair inside the core's top edge, over
# the SRAM pin channels, where the clock buffers of the SRAMs sit.
set pdn(rail_width) 0.018
set pdn(m5_width) 0.312
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 2.7
set pdn(m5_offset) 0.300
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.0

# scan
set scan(swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan(keep_off) {u_core_reset.* u_apb_reset.*}
set scan(core_chains) 16
set scan(apb_chains) 1

# placement
set place(density) 0.70
set place(seed) 1
set place(setup_margin) 0
set place(dont_use) {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# reports
set report(paths) 5
set report(lane) {*u_lane*}
set report(update) {*u_update* *u_recip*}
set report(broadcast) {*u_bcast*}

# level settings
# A level built from other sources, such as release 2.0, names a file that changes some of the rows above.
if {[info exists ::env(GCAL_LEVEL_SETTINGS)]} { source $::env(GCAL_LEVEL_SETTINGS) }

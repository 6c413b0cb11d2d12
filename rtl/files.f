rtl/gcal_pkg.sv
rtl/gcal_sram_256x128.sv
rtl/gcal_sram_64x256.sv
rtl/gcal_sram_128x64.sv
rtl/gcal_clkgate.sv
rtl/gcal_sync.sv
rtl/gcal_reset_sync.sv
rtl/gcal_gray_count.sv
rtl/gcal_regs.sv
rtl/gcal_prefix_add.sv
rtl/gcal_csa_tree.sv
rtl/gcal_booth_mul.sv
rtl/gcal_lane.sv
rtl/gcal_recip.sv
rtl/gcal_update.sv
rtl/gcal_load.sv
rtl/gcal_visbuf.sv
rtl/gcal_bcast.sv
rtl/gcal_seq.sv
rtl/gcal_result.sv
rtl/gcal.sv
rtl/gcal_pair.sv

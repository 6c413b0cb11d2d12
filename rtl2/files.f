rtl2/gcal_pkg.sv
rtl2/gcal_sram_256x128.sv
rtl2/gcal_sram_64x256.sv
rtl2/gcal_sram_128x64.sv
rtl2/gcal_clkgate.sv
rtl2/gcal_sync.sv
rtl2/gcal_reset_sync.sv
rtl2/gcal_gray_count.sv
rtl2/gcal_regs.sv
rtl2/gcal_prefix_add.sv
rtl2/gcal_csa_tree.sv
rtl2/gcal_booth_mul.sv
rtl2/gcal_lane.sv
rtl2/gcal_recip.sv
rtl2/gcal_update.sv
rtl2/gcal_load.sv
rtl2/gcal_visbuf.sv
rtl2/gcal_bcast.sv
rtl2/gcal_seq.sv
rtl2/gcal_result.sv
rtl2/gcal.sv
rtl2/gcal_pair.sv

# Placid-GCAL APB reset mend settings

# changed endpoints
# The patch adds a two-flop synchronizer of the APB reset into core_clk. Of the start registers, only the
# core's ENABLE, the set that the load port takes and its ownership flag take another next state. Every other
# start register keeps its function, which the equivalence of the routed netlist with the patched RTL proves.
set mend(endpoints) {
    u_regs.cfg_enable u_load.enable_taken u_load.cfg_seen u_load.tables_ready u_load.owned
    u_load.copies_taken[0] u_load.copies_taken[1] u_load.copies_taken[2] u_load.copies_taken[3]
    u_load.copies_taken[4] u_load.copies_taken[5]
}
set mend(prefix) mend_

# buffer that takes the new loads off a start net on a failing start path
set mend(isolate_buffer) BUFx2_ASAP7_75t_L

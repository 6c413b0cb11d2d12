# Placid-GCAL release 1.1 ECO settings

# changed endpoints
# The patch adds 0x030 to the read decode, bit 4 to STATUS and IRQ_ENABLE and a new ID. Of the registers that
# the frozen design already has, only the low byte of the read data and the error flag take another next
# state, and irq another function. Every other start register keeps its function, which the equivalence of
# the routed netlist with the patched RTL proves.
set eco1(endpoints) {
    u_regs.read_data_q[0] u_regs.read_data_q[1] u_regs.read_data_q[2] u_regs.read_data_q[3]
    u_regs.read_data_q[4] u_regs.read_data_q[5] u_regs.read_data_q[6] u_regs.read_data_q[7]
    u_regs.slave_error_q irq
}
set eco1(prefix) eco1_

# spare cells
# About half a percent of the start cells, in groups of two flops, two each of NAND2, NOR2 and inverters,
# an AND-OR that serves as a multiplexer with one of the inverters, an XOR, a buffer and a tie-high cell.
# The kit has no multiplexer cell of its own.
set eco1(spare_share) 0.005
set eco1(spare_group) {
    DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
    BUFx2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
}
set eco1(spare_tie) TIELOx1_ASAP7_75t_L

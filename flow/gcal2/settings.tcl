# Placid-GCAL release 2.0 settings

# floorplan
# Release 2.0 replaces release 1.2 in the chip, so it keeps that outline and with it every pin.
set floorplan(rows) 622

# layout constraints
set synth(sdc) constraints/gcal2_flow.sdc

# scan
# Each chain takes its column's flops gate by gate, so that a scan input needs hold buffers only where its chain
# moves to another gate's branch of the tree.
set scan(order) gate

# spare cells
# Release 1.2 found the kit's smallest cells too weak and too far from the register file for a change there,
# so each group holds cells of twice to six times the drive, and the groups stand at the control logic of
# each unit: four at the register file and at the sequencer, two at each other unit, one at each lane, and
# the rest on a grid over the logic band. Every input is tied low by the group's own tie cell.
set spares(group) {
    DFFHQNx2_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L
    NOR2x2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx3_ASAP7_75t_L AO22x2_ASAP7_75t_L XOR2x2_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
}
set spares(tie) TIELOx1_ASAP7_75t_L
set spares(units) {
    u_regs 4 u_seq 4 u_load 2 u_result 2 u_update 2 u_bcast 2 u_visbuf 2
    g_pol[0].g_lane[0] 1 g_pol[0].g_lane[1] 1 g_pol[0].g_lane[2] 1 g_pol[0].g_lane[3] 1
    g_pol[1].g_lane[0] 1 g_pol[1].g_lane[1] 1 g_pol[1].g_lane[2] 1 g_pol[1].g_lane[3] 1
}
set spares(grid) 8

# clock tree
# Every clock gate over 64 registers or more stands at the centre of its registers before the tree is built.
set cts(gate_sinks) 64
# The tree and the global route estimate wires from the extraction rules, because the platform's wire
# values put the gated branches in the middle of the band 30 to 40 ps early against their extracted arrival.
set cts(estimate_rules) rcx_patterns.rules

# routed ECO
# The scan shift repair put a hold buffer on the output of stream register fwd_data[82], which feeds the
# next flop's scan input and the port, and cost that port 17 ps of setup.
set eco(setup_after_shift) 1
# The routed ECO repairs hold to 8 ps, because with the flow's 3 ps the sign-off's hold at FF came out at
# 3.4 ps on a scan input between two gated branches (u_seq.wb_g[11] to u_load.l1_data[4]), under the
# 3.7 ps of release 1.2.
set eco(hold_margin) 8

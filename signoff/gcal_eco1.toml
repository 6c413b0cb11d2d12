include = "signoff/gcal_eco1.limits.toml"
design = "designs/gcal_eco1.json"

[vars]
build = "build/gcal_eco1"

[files]
synth = "$build/synth/gcal.v"
def = "$build/final.def"
gds = "$build/views/gcal.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcal_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"

# the ECO on the routed release-1.0 layout, before its fill
# The start is the frozen flow's routed and repaired database, from which the ECO takes free sites without
# removing fill. Fill is placed again after the ECO, and the frozen check leaves fill out.
[frozen]
start = "build/gcal/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the LIMIT event as an ECO on the routed release-1.0 layout; no start cell may move"
# Cells of the old read-data, error and irq cones that the new cones replace, swept once they drove nothing.
# flow/eco1/netlist.tcl lists them in reports/removed.txt of the ECO's build folder.
except = [
    "_098097_",
    "_098098_",
    "_099052_",
    "_099053_",
    "_099054_",
    "_099055_",
    "_099056_",
    "_099057_",
    "_099058_",
    "_099059_",
    "_099060_",
    "_099208_",
    "_099404_",
    "_099405_",
    "_099719_",
    "_099720_",
    "_099721_",
    "_099722_",
    "_099723_",
    "_099774_",
    "_100212_",
    "_100213_",
    "_100214_",
    "_100215_",
    "_100216_",
    "_100217_",
    "_100218_",
    "_100311_",
    "_100663_",
    "_100664_",
    "_100665_",
    "_100666_",
    "_100667_",
    "_100668_",
    "_100669_",
    "_100670_",
    "_100671_",
    "_100672_",
    "_114840_",
    "_114853_",
    "_115609_",
    "_115610_",
    "_115611_",
    "_115612_",
    "_115613_",
    "_115614_",
    "_115615_",
    "_115616_",
    "_115617_",
    "_115618_",
    "_115619_",
    "_115700_",
    "_115701_",
    "_115702_",
    "_115703_",
    "_115882_",
    "_116211_",
    "_116212_",
    "_116213_",
    "_116214_",
    "_116215_",
    "_116216_",
    "_116217_",
    "_116506_",
    "_116507_",
    "_116508_",
    "_122548_",
    "_122549_",
    "_136962_",
    "_136963_",
    "_137020_",
    "_137021_",
    "_137022_",
    "_137023_",
    "_137024_",
    "_137025_",
    "_137026_",
    "_137027_",
    "_137030_",
    "_137031_",
    "_137182_",
    "_137183_",
    "_137184_",
    "_137341_",
    "_137342_",
    "_137343_",
    "_137762_",
    "_137763_",
    "_137764_",
    "_137765_",
    "_138149_",
    "_138702_",
    "_138703_",
    "_138704_",
    "_153776_",
    "_153777_",
    "_153778_",
    "_153779_",
    "_153825_",
    "_153859_",
    "_153860_",
    "_153884_",
    "_153895_",
    "_153896_",
    "_153902_",
    "_154596_",
    "_154597_"
]

# targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

# The patch's cones give 268 gates and 34 registers, and timing repair may add up to a tenth more. The spare
# cells are taken off the count: 41 groups of 13 (533 cells, half a percent of the 98,060 start cells), of
# which the command counts 492. Its count is one cell a group short of the cells placed (797 of 838 in run
# eco1_a), which matches the tie-high spares, the only added cells on no net.
[[goal]]
figure = "eco_cells_added"
value = "cells_added - 492"
max = 332

# scan is stitched by the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after floorplan and global placement, and the ECO's registers are stitched into them"

# the APB port has no wait states, so pready is tied high by the specification
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every access in its access phase; the interface specification ties pready high"

# clock-domain crossings of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_load.capture_enabled", "u_regs.cfg_seen_q", "u_regs.cfg_toggle_q", "u_regs.reset_ack_q", "u_regs.reset_hold_q", "u_regs.u_count_limit.gray_q", "u_regs.u_count_malformed.gray_q", "u_regs.u_count_overrun.gray_q", "u_regs.u_count_solved.gray_q", "u_regs.u_count_stall.gray_q"]
reason = "one-bit toggles and levels held until the other side acknowledges them, and Gray-coded event counters that step at most once a core cycle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_enable_q", "u_regs.hold_copies_q", "u_regs.hold_iter_limit_q", "u_regs.hold_ratio_q"]
reason = "the held configuration changes only when the transfer toggle flips and not again until the core echoes it; the core loads its shadow registers on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_q"]
reason = "asserted asynchronously, released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.release_q"]
reason = "asserted asynchronously, released through the apb_clk reset synchronizer"

[[crossing]]
scheme = "static"
from = ["copy_id"]
reason = "copy number straps, tied at the chip level, never change while either clock runs"

# SRAM power for the drop analysis
# Each SRAM counts once, at its Liberty view's power: clock-pin energy in every cycle and leakage, about
# 3.77 mW at this workload. That lies above the specification's 3 mW while accessed and 0.2 mW while idle,
# so the power and the drop are upper bounds of the specification's. The command adds a macro_mw figure to a
# view's power and takes none at or below zero, so no entry can bring the count down to the specification's.

include = "signoff/gcal.limits.toml"
design = "designs/gcal_r101.json"

[vars]
build = "build/gcal_r101"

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

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# the APB reset mend on the routed release-1.0 layout, before its fill
# The start is the routed database of release 1.0 ahead of its fill. Fill is placed again after the ECO, and
# the frozen check leaves fill out.
[frozen]
start = "build/gcal/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.0.1 mends the APB reset alone as an ECO on the routed release-1.0 layout; no start cell may move"
# Cells of the old cones of ENABLE, the taken set and the ownership flag that the new cones replace, swept once
# they drove nothing. flow/mend/netlist.tcl lists them in reports/removed.txt of the release's build folder.
except = [
    "_098456_",
    "_098457_",
    "_098458_",
    "_098459_",
    "_098460_",
    "_098461_",
    "_099200_",
    "_099201_",
    "_099202_",
    "_099203_",
    "_099204_",
    "_099205_",
    "_099206_",
    "_099207_",
    "_099362_",
    "_099396_",
    "_099397_",
    "_099726_",
    "_099728_",
    "_099729_",
    "_115042_",
    "_115043_",
    "_115044_",
    "_115045_",
    "_115046_",
    "_115047_",
    "_115048_",
    "_115049_",
    "_115544_",
    "_115545_",
    "_115546_",
    "_115547_",
    "_115548_",
    "_115549_",
    "_115550_",
    "_115551_",
    "_115552_",
    "_115553_",
    "_115554_",
    "_115555_",
    "_115556_",
    "_115557_",
    "_115558_",
    "_115559_",
    "_115560_",
    "_115561_",
    "_115562_",
    "_115563_",
    "_115564_",
    "_115565_",
    "_115566_",
    "_115567_",
    "_115568_",
    "_115569_",
    "_115570_",
    "_115571_",
    "_115572_",
    "_115573_",
    "_115574_",
    "_115575_",
    "_115576_",
    "_115577_",
    "_115578_",
    "_115579_",
    "_115580_",
    "_115581_",
    "_115582_",
    "_115583_",
    "_115584_",
    "_115585_",
    "_115586_",
    "_115587_",
    "_115588_",
    "_115589_",
    "_115590_",
    "_115591_",
    "_115592_",
    "_115594_",
    "_115597_",
    "_115598_",
    "_115599_",
    "_115600_",
    "_115601_",
    "_115604_",
    "_115605_",
    "_115606_",
    "_115704_",
    "_115705_",
    "_115706_",
    "_115707_",
    "_115708_",
    "_115709_",
    "_115710_",
    "_115711_",
    "_115712_",
    "_115743_",
    "_115744_",
    "_115745_",
    "_136424_",
    "_137164_",
    "_137179_",
    "_137288_",
    "_137469_",
    "_153865_",
    "_153866_"
]

# targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

# The patch's cones give 272 gates and 2 registers, and timing repair may add up to a tenth more.
[[goal]]
figure = "cells_added"
max = 300

# scan is stitched by the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after floorplan and global placement, and the registers of each ECO are stitched into them"

# the APB port has no wait states, so pready is tied high by the specification
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every access in its access phase; the interface specification ties pready high"

# clock-domain crossings of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.reset_q", "u_load.capture_enabled", "u_regs.cfg_seen_q", "u_regs.cfg_toggle_q", "u_regs.reset_ack_q", "u_regs.reset_hold_q", "u_regs.u_count_malformed.gray_q", "u_regs.u_count_overrun.gray_q", "u_regs.u_count_solved.gray_q", "u_regs.u_count_stall.gray_q"]
reason = "one-bit toggles and levels held until the other side acknowledges them, the APB reset as a level that clears the core's ENABLE, and Gray-coded event counters that step at most once a core cycle, each through a two-flop synchronizer"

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

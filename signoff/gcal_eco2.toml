include = "signoff/gcal_eco2.limits.toml"
design = "designs/gcal_eco2.json"

[vars]
build = "build/gcal_eco2"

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

# the metal-only ECO on the routed and filled release-1.1 layout
# No cell is added, removed, moved or resized, fill included: the change is made of release 1.1's spare cells,
# rewired in the lower metal layers only. The upper layers and their vias are compared shape for shape.
[frozen]
start = "build/gcal_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M5", "V4", "V5", "M6"]
reason = "release 1.2 adds IRQ_STATUS as a metal-only ECO on the routed release-1.1 layout: its spare cells are rewired on M1 to M4 and V1 to V3, and nothing else of the layout changes"

# targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change draws one new net for each of the 37 spare cells that it uses, and rewires the 33 start nets that
# gain or lose a pin: the six old next states, the tie nets of the eight groups that give spares and the 19
# start nets that feed the patch. No other net may be redrawn.
[[goal]]
figure = "nets_rerouted"
max = 70



# scan is stitched by the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after floorplan and global placement; release 1.1's registers joined them, and release 1.2 adds none"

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

include = "signoff/gcal2.limits.toml"
design = "designs/gcal2.json"

[vars]
build = "build/gcal2"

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

# release 2.0 replaces release 1.2 in the chip
# It is laid out again from its own RTL, so only what the chip sees is held: the ports, the pin shapes and
# their order, and the outline.
[frozen]
start = "build/gcal_eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a drop-in replacement for release 1.2: the same outline, ports, pin shapes and pin order, with the streams at their matched offsets"

# the release's own target
# Power is taken as in release 1.2: the func mode at the typical corner over the whole workload run.
[[goal]]
figure = "power_mw"
max = 90

# scan is stitched by the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after floorplan and global placement; every flop but the reset synchronizers and the 68 flops of the spare groups is on a chain"

# the APB port has no wait states, so pready is tied high by the specification
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every access in its access phase; the interface specification ties pready high"

# clock-domain crossings of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.reset_q", "u_load.capture_enabled", "u_regs.cfg_seen_q", "u_regs.cfg_toggle_q", "u_regs.reset_ack_q", "u_regs.reset_hold_q", "u_regs.u_count_limit.gray_q", "u_regs.u_count_malformed.gray_q", "u_regs.u_count_overrun.gray_q", "u_regs.u_count_solved.gray_q", "u_regs.u_count_stall.gray_q"]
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
# Each SRAM counts at its Liberty view: clock-pin energy on every edge that its clock gate passes, one for
# each access, and leakage. As in release 1.2, no macro_mw entry is given.

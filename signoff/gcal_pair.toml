include = "signoff/gcal_pair.limits.toml"
design = "designs/gcal_pair.json"

# where the hardened copy's views stand; -D gcal_views=DIR points elsewhere
[vars]
gcal_views = "build/gcal2/views"

[files]
synth = "build/gcal_pair/synth/gcal_pair.v"
def = "build/gcal_pair/final.def"
gds = "build/gcal_pair/gcal_pair.gds"

# Each copy's power is the hardened block's own, taken from the release-2.0 run's report named under
# [[macro]] below (power_mw of that release's whole sign-off), so it follows that run without a figure here. A
# run without that report counts each copy at 0 mW, so the pair's power and drop count only after the
# macro's whole run, the order that make signoff keeps.

[[mode]]
name = "func"
sdc = ["constraints/gcal_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcal_pair_shift.sdc"]

# hardened copy, written by the release-2.0 flow of the macro, signed off by its own configuration
[[macro]]
name = "gcal"
report = "build/signoff/gcal2/report.json"
lef = "$gcal_views/gcal.lef"
gds = "$gcal_views/gcal.gds"
lib = { slow = "$gcal_views/gcal_ss.lib", typical = "$gcal_views/gcal_tt.lib", fast = "$gcal_views/gcal_ff.lib" }

# SRAMs inside each copy
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# scan is stitched inside each copy by the macro's layout flow; the copy's RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "each copy's scan chains are swapped and stitched in the macro's own layout flow, after its synthesis"

# the APB port has no wait states, so pready is tied high by the specification
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "both copies answer every access in its access phase; the interface specification ties pready high"

# crossings into the copies, whose own synchronizers lie inside the hardened block
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_copy0.core_rst_n", "u_copy1.core_rst_n", "u_copy0.apb_rst_n", "u_copy1.apb_rst_n"]
reason = "each copy asserts its resets asynchronously and releases them through its own synchronizers, which the copy's own run checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "in the functional mode scan_en is 0, so the scan inputs reach no register's data"

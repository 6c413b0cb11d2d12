include = "signoff/gcal.limits.toml"
design = "designs/gcal.json"

[files]
synth = "build/gcal/synth/gcal.v"
def = "build/gcal/final.def"
gds = "build/gcal/views/gcal.gds"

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

# scan is stitched by the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after floorplan and global placement"

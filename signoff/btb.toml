include = "signoff/btb.limits.toml"
design = "design.json"

[files]
synth = "build/btb/synth/btb.v"
def = "build/btb/final/btb.def"
gds = "build/btb/final/btb.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after the first global placement"

[power]
mode = "func"
macro_mw = { fakeram_256x128 = 1.45, fakeram_256x64 = 0.0 }

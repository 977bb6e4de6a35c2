# -----------------------------------------------------------------------------
# egx.toml: sign-off configuration of the egx block
# -----------------------------------------------------------------------------
include = "signoff/egx.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/egx.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/egx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egx_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/egx_capture.sdc"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ---------------------------------------------------------------------------
# gaida_dnc.toml  Sign-off configuration of the Gaida-DNC block
# ---------------------------------------------------------------------------

include = "signoff/gaida_dnc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/gaida_dnc.v"
def   = "build/flow/final/gaida_dnc.def"
gds   = "build/flow/final/gaida_dnc.gds"

# ---------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gaida_dnc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gaida_dnc_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

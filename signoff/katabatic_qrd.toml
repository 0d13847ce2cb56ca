# ============================================================================
# katabatic_qrd.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/katabatic_qrd.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/katabatic_qrd.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"

# ============================================================================
# katabatic_qrd.toml  Sign-off configuration of the 1.0 GHz grade
# ============================================================================

include = ["signoff/katabatic_qrd.limits.toml", "signoff/common/design.toml", "signoff/common/supply_sources.toml"]
design  = "design.json"

# The layout folder can be set for a run on another build (-D layout=...)
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/katabatic_qrd.v"
def   = "$layout/eco.def"
gds   = "$layout/eco.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

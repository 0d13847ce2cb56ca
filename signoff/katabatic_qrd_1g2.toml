# ============================================================================
# katabatic_qrd_1g2.toml  Sign-off configuration of the 1.2 GHz grade
# ============================================================================

include = ["signoff/katabatic_qrd_1g2.limits.toml", "signoff/common/design.toml", "signoff/common/supply_sources.toml"]
design  = "design_1g2.json"

# The layout folder can be set for a run on another build (-D layout=...)
[vars]
layout = "build/1g2/pnr"

[files]
synth = "build/1g2/synth/katabatic_qrd.v"
def   = "$layout/eco.def"
gds   = "$layout/eco.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func_1g2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

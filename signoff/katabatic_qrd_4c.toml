# ============================================================================
# katabatic_qrd_4c.toml  Sign-off configuration of the four-carrier derivative
# ============================================================================

include = ["signoff/katabatic_qrd_4c.limits.toml", "signoff/common/design.toml", "signoff/common/supply_sources_4c.toml"]
design  = "design_4c.json"

# The layout folder can be set for a run on another build (-D layout=...)
[vars]
layout = "build/4c/pnr"

[files]
synth = "build/4c/synth/katabatic_qrd.v"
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

# ============================================================================
# Goals of the configuration
# ============================================================================
# The 1.0 GHz grade's floor of setup slack at SS in the functional mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

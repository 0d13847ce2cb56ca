# ============================================================================
# katabatic_qrd.mk  Settings of the 1.0 GHz grade
# ============================================================================

GRADE_PERIOD_NS   := 1.0
GRADE_BUILD       := build
GRADE_SUFFIX      :=
GRADE_DESIGN      := design.json
GRADE_FUNC_SDC    := constraints/func.sdc

# Layout threads of the release, pinned so that the layout repeats
RELEASE_THREADS   := 8

# Tables of the integration notes that the grade's views generate
HANDOFF_TABLES    := pins,supplies,clocks,budgets,scan

# ============================================================================
# Synthesis
# ============================================================================
GRADE_SYNTH_SDC   := $(GRADE_FUNC_SDC)

# ============================================================================
# Floorplan
# ============================================================================
# The scan-inserted netlist must lie in the utilization band of the frozen
# outline.
GRADE_UTILIZATION := bind

# The pins are placed by the floorplan stage's pin plan.
GRADE_PIN_PLACES  :=

# ============================================================================
# Power budgets at SS
# ============================================================================
# Release 1.1's budget: idle standard cells and the idle ratio at half of
# release 1.0's, leakage 20% under it in either window, and full load not
# above it.
POWER_IDLE_MAX    := 1.00
POWER_RATIO_GOAL  := 7.5
POWER_LEAKAGE_MAX := 0.42
POWER_FULL_MAX    := 14.32

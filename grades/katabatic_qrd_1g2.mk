# ============================================================================
# katabatic_qrd_1g2.mk  Settings of the 1.2 GHz grade
# ============================================================================

GRADE_PERIOD_NS   := 0.833
GRADE_BUILD       := build/1g2
GRADE_SUFFIX      := _1g2
GRADE_DESIGN      := design_1g2.json
GRADE_FUNC_SDC    := constraints/func_1g2.sdc

# Layout threads of the release, pinned so that the layout repeats
RELEASE_THREADS   := 8

# Tables of the integration notes that the grade's views generate
HANDOFF_TABLES    := clocks,budgets,scan

# ============================================================================
# Synthesis
# ============================================================================
GRADE_SYNTH_SDC   := $(GRADE_FUNC_SDC)

# ============================================================================
# Floorplan
# ============================================================================
# The outline is the 1.0 GHz grade's. Its utilization band is reported here
# and binds only that grade.
GRADE_UTILIZATION := report

# The pins take the 1.0 GHz grade's places, so that the grade drops into its
# floorplan.
GRADE_PIN_PLACES  := flow/pin_places.tsv

# ============================================================================
# Power budgets at SS
# ============================================================================
# The idle ratio has the specification's limit of 15% and a design target of
# 10%. Idle, leakage and full-load power are reported only.
POWER_IDLE_MAX    :=
POWER_RATIO_GOAL  := 10
POWER_LEAKAGE_MAX :=
POWER_FULL_MAX    :=

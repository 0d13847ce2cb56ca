# ============================================================================
# katabatic_qrd_4c.mk  Settings of the four-carrier derivative
# ============================================================================

GRADE_PERIOD_NS   := 1.0
GRADE_BUILD       := build/4c
GRADE_SUFFIX      := _4c
GRADE_DESIGN      := design_4c.json
GRADE_FUNC_SDC    := constraints/func.sdc

# Tables of the integration notes that the configuration's views generate
HANDOFF_TABLES    :=

# ============================================================================
# Units
# ============================================================================
# The fewest units whose sustained workload run meets 80 cycles a
# subcarrier. The top is derived from the shared one with this count.
GRADE_UNITS       := 7
GRADE_TOP_FILE    := rtl/katabatic_qrd_4c/katabatic_qrd.sv
GRADE_TITLE       := the four-carrier derivative

# ============================================================================
# Synthesis
# ============================================================================
GRADE_SYNTH_SDC   := $(GRADE_FUNC_SDC)

# ============================================================================
# Floorplan
# ============================================================================
# Die width and height in um, derived in the specification from the
# derivative's scan-inserted netlist
GRADE_DIE_WIDTH   := 168.750
GRADE_DIE_HEIGHT  := 219.510

# The band binds from the RTL freeze on.
GRADE_UTILIZATION := bind

# The pins keep the 1.0 GHz grade's names, layers and sides, and each bus
# is placed in bit order along the derivative's own edges.
GRADE_PIN_PLACES  :=
GRADE_PIN_ORDER   := bus

# Each unit's guide also holds the gates that only its own registers drive,
# among them the select of its result word. Left outside, the selects of
# seven units were placed beside the result bus with every working register
# wired to them, and global routing crowded the strip beside the top inner
# bank to 136% of what detailed routing can fill.
GRADE_UNIT_RESULT_LOGIC := 1

# Register group clock gates with a spare group beside them: seven outside
# the sequencer and one a sequencer lane
GRADE_SPARE_GATES := 14

# ============================================================================
# Scan
# ============================================================================
# Chains of about 750 flops are longer than the 700 that the testbench's
# scan bench finds, so the derivative runs the copy whose window follows
# the longest chain of the chain table.
GRADE_SCAN_BENCH  := verif/scan_shift_window_tb.sv

# ============================================================================
# Power budgets at SS
# ============================================================================
# The idle ratio has the specification's limit of 15% and the 1.0 GHz
# grade's target of 7.5%. Idle, leakage and full-load power are reported.
POWER_IDLE_MAX    :=
POWER_RATIO_GOAL  := 7.5
POWER_LEAKAGE_MAX :=
POWER_FULL_MAX    :=

# ============================================================================
# Placement
# ============================================================================
# Slew kept in hand, in percent, by the design repair of the placed and
# clock tree stages. The routes over units 3 and 4 go round the crowded
# strip, and with the grades' 10% a scan enable net of 28 loads there read
# 453 ps at sign-off against its limit of 320 ps.
GRADE_DRV_SLEW_MARGIN := 40

# ============================================================================
# Routing
# ============================================================================
# Setup on global routes from which detailed routing still starts. The
# first full pass routes the derivative at -158 ps on the result bus,
# whose long nets are buffered only after detailed routing.
GRADE_ROUTE_START_SLACK := -300

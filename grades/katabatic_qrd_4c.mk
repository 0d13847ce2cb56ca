# ============================================================================
# katabatic_qrd_4c.mk  Settings of the four-carrier derivative
# ============================================================================

GRADE_PERIOD_NS   := 1.0
GRADE_BUILD       := build/4c
GRADE_SUFFIX      := _4c
GRADE_DESIGN      := design_4c.json
GRADE_FUNC_SDC    := constraints/func.sdc

# Layout threads of the release, pinned so that the layout repeats
RELEASE_THREADS   := 4

# Tables of the integration notes that the configuration's views generate.
# Outline, pin places and supply straps all differ from the 1.0 GHz grade's.
HANDOFF_TABLES    := pins,supplies,clocks,budgets,scan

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

# Feed points of the static drop on the derivative's own grid
GRADE_SUPPLY_SOURCES := signoff/common/supply_sources_4c.toml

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
# The result words of seven units meet in the strip beside the top inner
# bank, whose vertical tracks global routing overfilled (132% at its worst).
# The placer makes room there from trial routes, and the placed design is
# repaired once more on the parasitics of a trial global route, which sees
# the ways round the banks that the placement estimate takes straight.
GRADE_PLACE_ROUTABILITY  := 1
GRADE_PLACE_ROUTE_REPAIR := 1

# Each unit's scan flops get a scan enable buffer of their own, below which
# design repair builds the unit's tree. As one net, a cluster of 28 loads
# over 67 x 80 um behind one buffer read 453 ps at sign-off against 320 ps.
GRADE_SCAN_ENABLE_TREES  := 1

# ============================================================================
# Routing
# ============================================================================
# Result bus nets past the strip still run long on the clock tree stage's
# global routes, where an OA331x1 and an INVx1 on 19 to 23 fF read -135.6 ps.
# They are repaired once more on those routes before detailed routing.
GRADE_ROUTE_GR_REPAIR    := 1

# ============================================================================
# Leakage and ECO stages
# ============================================================================
# The port budgets are read on extracted wires, so that they count from the
# register that sign-off takes.
GRADE_PORT_BUDGETS_ON_ROUTES := 1

# ============================================================================
# checks.mk  Simulator command lines of the scan, reset and power checks
# ============================================================================

# ============================================================================
# Runs
# ============================================================================
# Every run is four-state, but for the activity runs. Netlists run with the cell models' delay paths and
# timing checks off, so every cell is zero-delay, and sources without their
# own time scale get that of the benches.
CHECK_SIM_OPTIONS = -nospecify --timescale 1ns/1ps

# $(call check_sim,TOPS,FILES,PLUSARGS,LOG)
check_sim = $(SIM) $(CHECK_SIM_OPTIONS) $(addprefix --top ,$(1)) $(2) $(3) > $(4) 2>&1 \
    || { tail -20 $(4); echo "simulation failed, log $(4)"; exit 1; }

# $(call activity_sim,TOPS,FILES,PLUSARGS,LOG,SAIF,FROM_PS,SCOPE,MODULE) records
# the switching activity of SCOPE from FROM_PS to the end of the run as SAIF.
# MODULE runs in two states from a random start of a fixed seed. In four
# states the registers without a reset stay unknown through an idle window,
# and the power analysis then gives most of the datapath little or no
# leakage, which took 0.31 mW off the idle power of release 1.0 at SS.
ACTIVITY_SEED = 1
activity_sim = $(SIM) $(CHECK_SIM_OPTIONS) $(addprefix --top ,$(1)) \
    --two-state=random:$(ACTIVITY_SEED) --two-state-module $(8) \
    --activity $(5) --activity-from $(6) --activity-scope $(7) $(2) $(3) > $(4) 2>&1 \
    || { tail -20 $(4); echo "simulation failed, log $(4)"; exit 1; }


# ============================================================================
# checks.mk  Simulator command lines of the scan, reset and power checks
# ============================================================================

# ============================================================================
# Runs
# ============================================================================
# Every run is four-state. Netlists run with the cell models' delay paths and
# timing checks off, so every cell is zero-delay, and sources without their
# own time scale get that of the benches.
CHECK_SIM_OPTIONS = -nospecify --timescale 1ns/1ps

# $(call check_sim,TOPS,FILES,PLUSARGS,LOG)
check_sim = $(SIM) $(CHECK_SIM_OPTIONS) $(addprefix --top ,$(1)) $(2) $(3) > $(4) 2>&1 \
    || { tail -20 $(4); echo "simulation failed, log $(4)"; exit 1; }

# $(call activity_sim,TOPS,FILES,PLUSARGS,LOG,SAIF,FROM_PS,SCOPE) records the
# switching activity of SCOPE from FROM_PS to the end of the run as SAIF.
activity_sim = $(SIM) $(CHECK_SIM_OPTIONS) $(addprefix --top ,$(1)) \
    --activity $(5) --activity-from $(6) --activity-scope $(7) $(2) $(3) > $(4) 2>&1 \
    || { tail -20 $(4); echo "simulation failed, log $(4)"; exit 1; }


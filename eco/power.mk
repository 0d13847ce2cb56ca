# ============================================================================
# power.mk  Idle power of the ECO netlist with CG_DISABLE at 1
# ============================================================================
# Needs the power rules of flow/checks.mk, the patched copy of
# eco/sources.mk and the ECO variables of the Makefile.

ECO_POWER_DIR        := $(ECO_DIR)/override_power
ECO_POWER_SOURCE     := $(ECO_POWER_DIR)/source
ECO_POWER_BENCH      := eco/verif/override_idle_tb.sv
ECO_POWER_NETLIST    ?= $(ECO_SIGNOFF_DIR)/layout/final.v
ECO_POWER_SPEF_DIR   ?= $(ECO_SIGNOFF_DIR)/parasitics
ECO_POWER_CORNERS    ?= $(POWER_CORNERS)
ECO_POWER_BINDING    := $(POWER_BINDING)
ECO_CHECKS_POWER_DIR ?= $(ECO_DIR)/checks/power
ECO_POWER_REPORT     := $(ECO_POWER_DIR)/eco_override_idle.txt

# The kit has one set of extraction rules, so a single SPEF, such as that of
# the ECO stage, may be given for every corner as ECO_POWER_SPEF.
ECO_POWER_SPEF ?=
eco_power_spef = $(or $(ECO_POWER_SPEF),$(ECO_POWER_SPEF_DIR)/$(1).spef)

# ============================================================================
# Runs
# ============================================================================
# The idle and workload rules of flow/checks.mk run with the variables of the
# ECO checks, each in a folder of its own, on links to the netlist and the
# parasitics in the layout of a sign-off run.
eco_power_vars = $(ECO_MAKE_VARS) FINAL_SIGNOFF_DIR=$(ECO_POWER_SOURCE) \
    POWER_NETLIST=$(ECO_POWER_SOURCE)/layout/final.v POWER_CORNERS="$(ECO_POWER_CORNERS)" \
    CHECK_DIR=$(ECO_POWER_DIR)/$(1)

# $(call eco_power_reports,FOLDER,RUNS) names the power reports of RUNS.
eco_power_reports = $(foreach run,$(2),$(foreach corner,$(ECO_POWER_CORNERS), \
    $(ECO_POWER_DIR)/$(1)/power/$(run).$(corner).power.rpt))

# The ordinary idle and workload windows are taken from the ECO checks when
# those ran on the same files and their reports are newer than their copies.
# Otherwise they are made here.
eco_checks_current = [ -d $(ECO_CHECKS_POWER_DIR)/inputs ] && \
    cmp -s $(ECO_CHECKS_POWER_DIR)/inputs/netlist.v $(ECO_POWER_SOURCE)/layout/final.v \
    $(foreach corner,$(ECO_POWER_CORNERS), && cmp -s $(ECO_CHECKS_POWER_DIR)/inputs/$(corner).spef \
        $(ECO_POWER_SOURCE)/parasitics/$(corner).spef $(foreach run,idle workload, && \
        [ $(ECO_CHECKS_POWER_DIR)/$(run).$(corner).power.rpt -nt $(ECO_CHECKS_POWER_DIR)/inputs ]))

# ============================================================================
# Report
# ============================================================================
.PHONY: eco-override-power
eco-override-power: $(ECO_SRC)/applied
	rm -f $(ECO_POWER_REPORT)
	for file in $(ECO_POWER_NETLIST) $(foreach corner,$(ECO_POWER_CORNERS),$(call eco_power_spef,$(corner))); do \
	    [ -r "$$file" ] || { echo "CG_DISABLE idle power: cannot read $$file"; exit 1; }; \
	done
	mkdir -p $(ECO_POWER_SOURCE)/layout $(ECO_POWER_SOURCE)/parasitics
	ln -sfn $(abspath $(ECO_POWER_NETLIST)) $(ECO_POWER_SOURCE)/layout/final.v
	$(foreach corner,$(ECO_POWER_CORNERS),ln -sfn $(abspath $(call eco_power_spef,$(corner))) \
	    $(ECO_POWER_SOURCE)/parasitics/$(corner).spef &&) true

	$(MAKE) --no-print-directory $(call eco_power_vars,override) \
	    BENCH_FILES="$(addprefix $(ECO_SRC)/,$(SRAM_MODELS)) $(ECO_POWER_BENCH)" \
	    $(call eco_power_reports,override,idle)

	if $(eco_checks_current); then \
	    reference=$(ECO_CHECKS_POWER_DIR); \
	else \
	    $(MAKE) --no-print-directory $(call eco_power_vars,reference) \
	        $(call eco_power_reports,reference,idle workload); \
	    reference=$(ECO_POWER_DIR)/reference/power; \
	fi; \
	$(PYTHON) scripts/override_power.py --override-dir $(ECO_POWER_DIR)/override/power \
	    --reference-dir $$reference --corners $(ECO_POWER_CORNERS) --binding $(ECO_POWER_BINDING) \
	    --idle-window $(subst $(space),$(comma),$(window_idle)) \
	    --workload-window $(subst $(space),$(comma),$(window_workload)) \
	    --source "$(ECO_POWER_NETLIST) $(sort $(foreach corner,$(ECO_POWER_CORNERS),$(call eco_power_spef,$(corner))))" \
	    --commit "$(RUN_COMMIT)" --output $(ECO_POWER_REPORT)

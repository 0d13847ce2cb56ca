# ============================================================================
# override_power.mk  Idle power with CG_DISABLE at 1
# ============================================================================
# Needs the power rules of flow/checks.mk.

OVERRIDE_POWER_DIR        := $(CHECK_DIR)/override_power
OVERRIDE_POWER_SOURCE     := $(OVERRIDE_POWER_DIR)/source
OVERRIDE_POWER_BENCH      := verif/override_idle_tb.sv
OVERRIDE_POWER_NETLIST    ?= $(FINAL_SIGNOFF_DIR)/layout/final.v
OVERRIDE_POWER_SPEF_DIR   ?= $(FINAL_SIGNOFF_DIR)/parasitics
OVERRIDE_POWER_CORNERS    ?= $(POWER_CORNERS)
OVERRIDE_POWER_BINDING    := $(POWER_BINDING)
OVERRIDE_REFERENCE_DIR ?= $(POWER_DIR)
OVERRIDE_POWER_REPORT     := $(OVERRIDE_POWER_DIR)/override_idle.txt

# The kit has one set of extraction rules, so a single SPEF may be given for
# every corner as OVERRIDE_POWER_SPEF.
OVERRIDE_POWER_SPEF ?=
override_power_spef = $(or $(OVERRIDE_POWER_SPEF),$(OVERRIDE_POWER_SPEF_DIR)/$(1).spef)

# ============================================================================
# Runs
# ============================================================================
# The idle and workload rules of flow/checks.mk run each in a folder of its
# own, on links to the netlist and the parasitics of a sign-off run.
override_power_vars = FINAL_SIGNOFF_DIR=$(OVERRIDE_POWER_SOURCE) \
    POWER_NETLIST=$(OVERRIDE_POWER_SOURCE)/layout/final.v POWER_CORNERS="$(OVERRIDE_POWER_CORNERS)" \
    CHECK_DIR=$(OVERRIDE_POWER_DIR)/$(1)

# $(call override_power_reports,FOLDER,RUNS) names the power reports of RUNS.
override_power_reports = $(foreach run,$(2),$(foreach corner,$(OVERRIDE_POWER_CORNERS), \
    $(OVERRIDE_POWER_DIR)/$(1)/power/$(run).$(corner).power.rpt))

# The ordinary idle and workload windows are taken from the power check when
# those ran on the same files and their reports are newer than their copies.
# Otherwise they are made here.
reference_current = [ -d $(OVERRIDE_REFERENCE_DIR)/inputs ] && \
    cmp -s $(OVERRIDE_REFERENCE_DIR)/inputs/netlist.v $(OVERRIDE_POWER_SOURCE)/layout/final.v \
    $(foreach corner,$(OVERRIDE_POWER_CORNERS), && cmp -s $(OVERRIDE_REFERENCE_DIR)/inputs/$(corner).spef \
        $(OVERRIDE_POWER_SOURCE)/parasitics/$(corner).spef $(foreach run,idle workload, && \
        [ $(OVERRIDE_REFERENCE_DIR)/$(run).$(corner).power.rpt -nt $(OVERRIDE_REFERENCE_DIR)/inputs ]))

# ============================================================================
# Report
# ============================================================================
.PHONY: check_override_power
check_override_power:
	rm -f $(OVERRIDE_POWER_REPORT)
	for file in $(OVERRIDE_POWER_NETLIST) $(foreach corner,$(OVERRIDE_POWER_CORNERS),$(call override_power_spef,$(corner))); do \
	    [ -r "$$file" ] || { echo "CG_DISABLE idle power: cannot read $$file"; exit 1; }; \
	done
	mkdir -p $(OVERRIDE_POWER_SOURCE)/layout $(OVERRIDE_POWER_SOURCE)/parasitics
	ln -sfn $(abspath $(OVERRIDE_POWER_NETLIST)) $(OVERRIDE_POWER_SOURCE)/layout/final.v
	$(foreach corner,$(OVERRIDE_POWER_CORNERS),ln -sfn $(abspath $(call override_power_spef,$(corner))) \
	    $(OVERRIDE_POWER_SOURCE)/parasitics/$(corner).spef &&) true

	$(MAKE) --no-print-directory $(call override_power_vars,override) \
	    BENCH_FILES="$(SRAM_MODELS) $(OVERRIDE_POWER_BENCH)" \
	    $(call override_power_reports,override,idle)

	if $(reference_current); then \
	    reference=$(OVERRIDE_REFERENCE_DIR); \
	else \
	    $(MAKE) --no-print-directory $(call override_power_vars,reference) \
	        $(call override_power_reports,reference,idle workload); \
	    reference=$(OVERRIDE_POWER_DIR)/reference/power; \
	fi; \
	$(PYTHON) scripts/override_power.py --override-dir $(OVERRIDE_POWER_DIR)/override/power \
	    --reference-dir $$reference --corners $(OVERRIDE_POWER_CORNERS) --binding $(OVERRIDE_POWER_BINDING) \
	    --idle-window $(subst $(space),$(comma),$(window_idle)) \
	    --workload-window $(subst $(space),$(comma),$(window_workload)) \
	    --source "$(OVERRIDE_POWER_NETLIST) $(sort $(foreach corner,$(OVERRIDE_POWER_CORNERS),$(call override_power_spef,$(corner))))" \
	    --commit "$(RUN_COMMIT)" --output $(OVERRIDE_POWER_REPORT)

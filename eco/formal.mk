# ============================================================================
# formal.mk  Override proof on the patched copy and its breaks
# ============================================================================
# Needs the patched copy of eco/sources.mk.

ECO_FORMAL_DIR    ?= $(ECO_DIR)/formal
ECO_FORMAL_SBY    := eco/formal/override.sby
ECO_FORMAL_PROOFS := override
ECO_FORMAL_BREAKS := override_closes_break override_missing_break

.PHONY: eco-formal $(addprefix eco-formal-,$(ECO_FORMAL_PROOFS) $(ECO_FORMAL_BREAKS))

eco-formal: $(addprefix eco-formal-,$(ECO_FORMAL_PROOFS) $(ECO_FORMAL_BREAKS))
	@echo "eco-formal: $(words $(ECO_FORMAL_PROOFS)) proof passed," \
	  "$(words $(ECO_FORMAL_BREAKS)) breaks failed as they must"

$(addprefix eco-formal-,$(ECO_FORMAL_PROOFS)): eco-formal-%: $(ECO_SRC)/applied
	@mkdir -p $(ECO_FORMAL_DIR)
	@rc=0; sby -f -d $(ECO_FORMAL_DIR)/$* $(ECO_FORMAL_SBY) $* > $(ECO_FORMAL_DIR)/$*.log 2>&1 || rc=$$?; \
	status=$$(cut -d' ' -f1 $(ECO_FORMAL_DIR)/$*/status 2>/dev/null || true); \
	if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then \
	  tail -n 20 $(ECO_FORMAL_DIR)/$*.log; \
	  echo "eco-formal: $* ended $${status:-without a status} (exit $$rc), a proof must pass"; exit 1; \
	fi; \
	echo "eco-formal: $* PASS"

# A break must end FAIL with a counterexample trace, to show that its check
# can fail at all.
$(addprefix eco-formal-,$(ECO_FORMAL_BREAKS)): eco-formal-%: $(ECO_SRC)/applied
	@mkdir -p $(ECO_FORMAL_DIR)
	@rc=0; sby -f -d $(ECO_FORMAL_DIR)/$* $(ECO_FORMAL_SBY) $* > $(ECO_FORMAL_DIR)/$*.log 2>&1 || rc=$$?; \
	status=$$(cut -d' ' -f1 $(ECO_FORMAL_DIR)/$*/status 2>/dev/null || true); \
	if [ $$rc -ne 2 ] || [ "$$status" != FAIL ] || [ ! -s $(ECO_FORMAL_DIR)/$*/engine_0/trace.vcd ]; then \
	  tail -n 20 $(ECO_FORMAL_DIR)/$*.log; \
	  echo "eco-formal: $* ended $${status:-without a status} (exit $$rc), a break must fail with a trace"; exit 1; \
	fi; \
	echo "eco-formal: $* FAIL, as it must"

# ============================================================================
# formal.mk  Formal proofs and their planted breaks
# ============================================================================

FORMAL_DIR    ?= $(or $(BUILD),build)/formal
UNIT_PROOFS   := column_move phase_imaginary
UNIT_BREAKS   := column_move_break phase_imaginary_break
GATING_PROOFS := gating reset
GATING_BREAKS := gating_input_valid_break gating_perform_break gating_unit_start_break \
                 reset_dispatch_break reset_unit_break
OVERRIDE_PROOFS := override
OVERRIDE_BREAKS := override_closes_break override_missing_break
FORMAL_PROOFS := $(UNIT_PROOFS) $(GATING_PROOFS) $(OVERRIDE_PROOFS)
FORMAL_BREAKS := $(UNIT_BREAKS) $(GATING_BREAKS) $(OVERRIDE_BREAKS)

$(addprefix formal-,$(UNIT_PROOFS) $(UNIT_BREAKS)):     FORMAL_SBY := formal/unit_proofs.sby
$(addprefix formal-,$(GATING_PROOFS) $(GATING_BREAKS)): FORMAL_SBY := formal/gating.sby
$(addprefix formal-,$(OVERRIDE_PROOFS) $(OVERRIDE_BREAKS)): FORMAL_SBY := formal/override.sby

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS) $(FORMAL_BREAKS))

formal: $(addprefix formal-,$(FORMAL_PROOFS) $(FORMAL_BREAKS))
	@echo "formal: $(words $(FORMAL_PROOFS)) proofs passed," \
	  "$(words $(FORMAL_BREAKS)) breaks failed as they must"

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	@mkdir -p $(FORMAL_DIR)
	@rc=0; sby -f -d $(FORMAL_DIR)/$* $(FORMAL_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || rc=$$?; \
	status=$$(cut -d' ' -f1 $(FORMAL_DIR)/$*/status 2>/dev/null || true); \
	if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then \
	  tail -n 20 $(FORMAL_DIR)/$*.log; \
	  echo "formal: $* ended $${status:-without a status} (exit $$rc), a proof must pass"; exit 1; \
	fi; \
	echo "formal: $* PASS"

# A break must end FAIL, with a counterexample, to show that its proof can
# fail at all.
$(addprefix formal-,$(FORMAL_BREAKS)): formal-%:
	@mkdir -p $(FORMAL_DIR)
	@rc=0; sby -f -d $(FORMAL_DIR)/$* $(FORMAL_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || rc=$$?; \
	status=$$(cut -d' ' -f1 $(FORMAL_DIR)/$*/status 2>/dev/null || true); \
	if [ $$rc -ne 2 ] || [ "$$status" != FAIL ]; then \
	  tail -n 20 $(FORMAL_DIR)/$*.log; \
	  echo "formal: $* ended $${status:-without a status} (exit $$rc), a break must fail"; exit 1; \
	fi; \
	echo "formal: $* FAIL, as it must"

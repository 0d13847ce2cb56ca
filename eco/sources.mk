# ============================================================================
# sources.mk  Patched source copy and synthesis of the ECO
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

ECO_RTL_FILES   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied

# ============================================================================
# Patched copy
# ============================================================================
ECO_STAMP := $(call content_stamp,$(ECO_DIR)/sources.sha256, \
    $(sort $(shell find rtl tb tests/cases -type f)) design.json $(ECO_PATCHES) scripts/eco_design.py, \
    $(ECO_SRC))

# Only an exact fit is accepted. A hunk that lands at another line is taken
# by patch even without fuzz, so any message beyond the file names fails.
eco_patch = (cd $(ECO_SRC) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch \
        -i $(CURDIR)/$(1)) > $(ECO_DIR)/$(notdir $(1)).log 2>&1 \
    && ! grep -qv "^patching file " $(ECO_DIR)/$(notdir $(1)).log \
    || { cat $(ECO_DIR)/$(notdir $(1)).log; echo "$(1) does not apply exactly"; exit 1; }

$(ECO_SRC)/applied: $(ECO_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(call eco_patch,eco/rtl.patch)
	$(call eco_patch,eco/tb.patch)
	$(PYTHON) scripts/eco_design.py --design design.json --root $(ECO_SRC) --output $(ECO_SRC)/design.json
	touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_SRC)/design.json: $(ECO_SRC)/applied ;

# ============================================================================
# Synthesis
# ============================================================================
# The unit count is read from the patched top. The checks that hash the RTL
# get folders of their own, so that this run leaves the stamps of the frozen
# design as they are.
eco-synth: $(ECO_SRC)/applied
	units=$$(sed -n 's/^ *parameter int NUM_UNITS *= *\([0-9]*\).*/\1/p' $(ECO_SRC)/rtl/$(TOP).sv) && \
	[ -n "$$units" ] || { echo "no NUM_UNITS in $(ECO_SRC)/rtl/$(TOP).sv"; exit 1; } && \
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" \
	    NUM_UNITS=$$units LEC_DIR=$(ECO_DIR)/lec RESET_DIR=$(ECO_DIR)/checks/reset \
	    GATING_BENCH_DIR=$(ECO_DIR)/verif/gating

clean::
	rm -rf $(ECO_DIR)

# ============================================================================
# path_classes.mk  Setup and hold at SS by path class
# ============================================================================
# Needs the layout variables of flow/stages.mk and RUN_COMMIT of
# flow/checks.mk. PATH_PNR_DIR names the folder of another layout, which is
# only read: its stamps and reports stay where they are.

PATH_STAGE    ?= cts
PATH_SDC      ?= $(SYNTH_SDC)
PATH_SPEF     ?=
PATH_PNR_DIR  ?= $(PNR_DIR)
PATH_DATABASE ?= $(PATH_PNR_DIR)/$(PATH_STAGE).odb
PATH_DIR      ?= $(BUILD)/path_classes/$(PATH_STAGE)_$(basename $(notdir $(PATH_SDC)))
PATH_REPORT   ?= $(PATH_DIR)/path_classes.rpt
PATH_RUN      ?= make path_classes PATH_STAGE=$(PATH_STAGE) PATH_DATABASE=$(PATH_DATABASE) PATH_REPORT=$(PATH_REPORT) \
                 PATH_SDC=$(PATH_SDC)$(if $(PATH_SPEF), PATH_SPEF=$(PATH_SPEF))

RUN_OUTPUTS += runs/path_classes_*.rpt

PATH_STAMP := $(call content_stamp,$(PATH_DIR)/inputs.sha256, \
    flow/path_classes.tcl flow/settings.tcl scripts/analysis_inputs.tcl scripts/path_classes.py \
    $(PATH_SDC) constraints/ports.tcl $(PNR_HOOKS), \
    $(PATH_DATABASE) $(PATH_SPEF) $(PATH_REPORT))

$(PATH_DIR)/path_classes.verdict: $(PATH_DATABASE) $(PATH_SPEF) $(PATH_STAMP)
	mkdir -p $(PATH_DIR)
	$(LAYOUT_ENV) PATH_STAGE=$(PATH_STAGE) PATH_DATABASE=$(abspath $(PATH_DATABASE)) \
	    PATH_SDC=$(abspath $(PATH_SDC)) PATH_SPEF=$(if $(PATH_SPEF),$(abspath $(PATH_SPEF))) \
	    PATH_COMMIT="$(RUN_COMMIT)" PATH_RUN="$(PATH_RUN)" PATH_DIR=$(abspath $(PATH_DIR)) \
	    PATH_REPORT=$(abspath $(PATH_REPORT)) \
	    $(PNR) flow/path_classes.tcl > $(PATH_DIR)/path_classes.log 2>&1 \
	    || { tail -20 $(PATH_DIR)/path_classes.log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(PATH_REPORT) --endpoints $(PATH_DIR)/endpoints.tsv \
	    --units $(NUM_UNITS) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	cat $@

.PHONY: path_classes
path_classes: $(PATH_DIR)/path_classes.verdict

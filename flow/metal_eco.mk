# ============================================================================
# metal_eco.mk  Metal-only ECO on the signed-off layout
# ============================================================================
# Starts from the ECO stage database, whose DEF and GDS sign-off judged, and
# writes its own views under $(ECO_PNR_DIR). The base's files are read only.
# ECO_CHANGE names the change list.

ECO_CHANGE        ?=
ECO_BASE_DB       := $(PNR_DIR)/eco.odb
ECO_NETLIST_CELLS := $(PNR_DIR)/netlist_cells.txt

ECO_LAYOUT_ENV = $(LAYOUT_ENV) PNR_DIR=$(ECO_PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) \
    BASE_DB=$(ECO_BASE_DB) ECO_CHANGE=$(ECO_CHANGE) BASE_CHAINS=$(PNR_DIR)/scan_chains.tsv \
    ECO_NETLIST_CELLS=$(ECO_NETLIST_CELLS)

run_eco_step = mkdir -p $(ECO_PNR_DIR) && $(ECO_LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(ECO_PNR_DIR)/$(1).log 2>&1 \
    || { tail -40 $(ECO_PNR_DIR)/$(1).log; exit 1; }

eco_stamp = $(call content_stamp,$(ECO_PNR_DIR)/$(1).sha256,flow/$(1).tcl flow/settings.tcl $(PNR_HOOKS) $(2))

# ============================================================================
# Steps
# ============================================================================
# Cells of the scan-inserted netlist, which a change list may name
$(ECO_NETLIST_CELLS): $(PNR_DIR)/scan_stitch.def
	awk '/^COMPONENTS /{inside = 1; next} /^END COMPONENTS/{inside = 0} inside && $$1 == "-" {print $$2}' $< > $@.new
	[ -s $@.new ] || { echo "no components in $<"; exit 1; }
	mv $@.new $@

# Spares connected as the change list says; the touched nets lose their
# wiring.
$(ECO_PNR_DIR)/connected.def $(ECO_PNR_DIR)/touched_nets.txt &: $(ECO_BASE_DB) $(ECO_NETLIST_CELLS) \
    $(call eco_stamp,metal_eco,$(ECO_CHANGE))
	@[ -n "$(ECO_CHANGE)" ] || { echo "metal ECO: ECO_CHANGE must name a change list"; exit 1; }
	$(call run_eco_step,metal_eco)
	cat $(ECO_PNR_DIR)/connections.rpt

# Touched nets routed with every other net held, then spliced into the
# connected layout
$(ECO_PNR_DIR)/routed_scratch.def: $(ECO_PNR_DIR)/connected.def $(call eco_stamp,metal_eco_route)
	$(call run_eco_step,metal_eco_route)

$(ECO_PNR_DIR)/metal_eco.def: $(ECO_PNR_DIR)/routed_scratch.def scripts/eco_wiring.py
	$(PYTHON) scripts/eco_wiring.py splice --connected $(ECO_PNR_DIR)/connected.def \
	    --routed $< --touched $(ECO_PNR_DIR)/touched_nets.txt --output $@

# Every net that the change does not touch keeps the base's wiring; a
# changed clock net fails the stage.
$(ECO_PNR_DIR)/wiring.rpt: $(ECO_PNR_DIR)/metal_eco.def $(PNR_DIR)/eco.def scripts/eco_wiring.py
	$(PYTHON) scripts/eco_wiring.py compare --base $(PNR_DIR)/eco.def --eco $< \
	    --touched $(ECO_PNR_DIR)/touched_nets.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	grep -v "^  " $@

$(ECO_PNR_DIR)/metal_eco.odb $(ECO_PNR_DIR)/metal_eco.v $(ECO_PNR_DIR)/scan_chains.tsv &: \
    $(ECO_PNR_DIR)/metal_eco.def $(ECO_PNR_DIR)/wiring.rpt $(PNR_DIR)/scan_chains.tsv \
    $(call eco_stamp,metal_eco_views,$(CONSTRAINT_FILES))
	$(call run_eco_step,metal_eco_views)

$(ECO_PNR_DIR)/metal_eco.gds: $(ECO_PNR_DIR)/metal_eco.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    > $(ECO_PNR_DIR)/metal_eco_gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/metal_eco_gds.log; exit 1; }
	tail -2 $(ECO_PNR_DIR)/metal_eco_gds.log

.PHONY: metal_eco
metal_eco: $(ECO_PNR_DIR)/metal_eco.odb $(ECO_PNR_DIR)/metal_eco.gds

# ============================================================================
# Test list
# ============================================================================
# Each list of tests/cases/eco runs on the signed-off layout in a folder of
# its own. A list marked pass must come through every step with the spare
# check on its layout. A list marked fail must stop at its first step with
# the message given.
ECO_TEST_DIR   := $(BUILD)/metal_eco_tests
ECO_TEST_LIST  := tests/cases/eco/tests.txt
ECO_TEST_NAMES := $(shell awk '!/^\#/ && NF {print $$1}' $(ECO_TEST_LIST))

$(ECO_TEST_DIR)/%.result: tests/cases/eco/%.eco $(ECO_TEST_LIST) $(ECO_BASE_DB) $(ECO_NETLIST_CELLS) \
                          $(wildcard flow/metal_eco*.tcl) scripts/eco_wiring.py
	rm -rf $(ECO_TEST_DIR)/$* $@
	mkdir -p $(ECO_TEST_DIR)/$*
	expect=$$(awk '$$1 == "$*" {print $$2}' $(ECO_TEST_LIST)) && \
	message=$$(awk '$$1 == "$*" {$$1 = $$2 = ""; sub(/^ +/, ""); print}' $(ECO_TEST_LIST)) && \
	vars="ECO_PNR_DIR=$(ECO_TEST_DIR)/$* ECO_CHANGE=$<" && \
	if [ "$$expect" = pass ]; then \
	    $(MAKE) --no-print-directory $$vars metal_eco $(ECO_TEST_DIR)/$*/metal_eco_spares.txt \
	        > $(ECO_TEST_DIR)/$*.log 2>&1 || { tail -30 $(ECO_TEST_DIR)/$*.log; echo "$*: failed, must pass"; exit 1; }; \
	    echo "$* PASS, as it must: $$(grep -h '^Spares used' $(ECO_TEST_DIR)/$*/metal_eco.log)" > $@; \
	elif [ "$$expect" = fail ]; then \
	    if $(MAKE) --no-print-directory $$vars $(ECO_TEST_DIR)/$*/connected.def > $(ECO_TEST_DIR)/$*.log 2>&1; then \
	        echo "$*: passed, must fail"; exit 1; \
	    fi; \
	    grep -qF "$$message" $(ECO_TEST_DIR)/$*.log || \
	        { tail -20 $(ECO_TEST_DIR)/$*.log; echo "$*: failed without '$$message'"; exit 1; }; \
	    echo "$* FAIL, as it must: $$(grep -hF "$$message" $(ECO_TEST_DIR)/$*.log | head -1)" > $@; \
	else \
	    echo "$*: no pass or fail in $(ECO_TEST_LIST)"; exit 1; \
	fi
	cat $@

.PHONY: metal_eco_tests
metal_eco_tests: $(addprefix $(ECO_TEST_DIR)/,$(addsuffix .result,$(ECO_TEST_NAMES)))
	@[ -n "$(ECO_TEST_NAMES)" ] || { echo "no tests in $(ECO_TEST_LIST)"; exit 1; }
	cat $^ > $(ECO_TEST_DIR)/summary.txt

clean::
	rm -rf $(ECO_PNR_DIR)

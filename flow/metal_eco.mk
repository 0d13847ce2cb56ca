# ============================================================================
# metal_eco.mk  Metal-only ECO of CLOCK_CTRL on the signed-off base layout
# ============================================================================
# Starts from the base's ECO stage database, whose DEF and GDS the base's
# sign-off judged, and writes its own views under $(ECO_PNR_DIR). The base's
# files are read only.

ECO_CHANGE  ?= eco/clock_ctrl.eco
ECO_BASE_DB := $(PNR_DIR)/eco.odb

ECO_LAYOUT_ENV = $(LAYOUT_ENV) PNR_DIR=$(ECO_PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) \
    BASE_DB=$(ECO_BASE_DB) ECO_CHANGE=$(ECO_CHANGE) BASE_CHAINS=$(PNR_DIR)/scan_chains.tsv

run_eco_step = mkdir -p $(ECO_PNR_DIR) && $(ECO_LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(ECO_PNR_DIR)/$(1).log 2>&1 \
    || { tail -40 $(ECO_PNR_DIR)/$(1).log; exit 1; }

eco_stamp = $(call content_stamp,$(ECO_PNR_DIR)/$(1).sha256,flow/$(1).tcl flow/settings.tcl $(PNR_HOOKS) $(2))

# ============================================================================
# Steps
# ============================================================================
# Spares connected as the change list says; the touched nets lose their
# wiring.
$(ECO_PNR_DIR)/connected.def $(ECO_PNR_DIR)/touched_nets.txt &: $(ECO_BASE_DB) \
    $(call eco_stamp,metal_eco,$(ECO_CHANGE))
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

clean::
	rm -rf $(ECO_PNR_DIR)

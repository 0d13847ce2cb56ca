# ============================================================================
# stages.mk  Layout stages of katabatic_qrd from floorplan to GDS
# ============================================================================
# Each stage reads the database of the one before. A stage is rebuilt when
# that database is rebuilt or the content of its own script, the settings
# or its constraints changes.

PNR_DIR      ?= $(BUILD)/pnr
PNR_NETLIST  ?= $(SYNTH_NETLIST)
OPENROAD     ?= openroad
PYTHON       ?= python3
LAYOUT_IMAGE := doc/images/layout.png

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) NETLIST=$(PNR_NETLIST) PNR_DIR=$(PNR_DIR) \
    PNR_THREADS=$(THREADS) FUNC_SDC=$(SYNTH_SDC) LAYOUT_HOOKS=$(PNR_HOOKS)

run_stage = mkdir -p $(PNR_DIR) && $(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 \
    || { tail -40 $(PNR_DIR)/$(2).log; exit 1; }

# The thread count is left out of the stamps: any make call recomputes them,
# and one with another count would otherwise rebuild every stage.
stage_stamp = $(call content_stamp,$(PNR_DIR)/$(1).sha256,flow/$(1).tcl flow/settings.tcl $(PNR_HOOKS) $(2))

# ============================================================================
# Stages
# ============================================================================
$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) $(call stage_stamp,floorplan)
	$(call run_stage,floorplan,floorplan)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/floorplan.odb $(call stage_stamp,pdn)
	$(call run_stage,pdn,pdn)

$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/pdn.odb $(call stage_stamp,scan_swap)
	$(call run_stage,scan_swap,scan_swap)

$(PNR_DIR)/guides.odb: $(PNR_DIR)/scan_swap.odb $(call stage_stamp,guides)
	$(call run_stage,guides,guides)

$(PNR_DIR)/scan_stitch.odb: $(PNR_DIR)/guides.odb $(call stage_stamp,scan_stitch)
	$(call run_stage,scan_stitch,scan_stitch)

$(PNR_DIR)/placed.odb: $(PNR_DIR)/scan_stitch.odb $(call stage_stamp,place,$(CONSTRAINT_FILES))
	$(call run_stage,place,placed)

$(PNR_DIR)/placed.v $(PNR_DIR)/placed.def: $(PNR_DIR)/placed.odb ;

$(PNR_DIR)/cts.odb: $(PNR_DIR)/placed.odb $(call stage_stamp,cts,$(CONSTRAINT_FILES))
	$(call run_stage,cts,cts)

$(PNR_DIR)/final.odb: $(PNR_DIR)/cts.odb $(call stage_stamp,route,$(CONSTRAINT_FILES))
	$(call run_stage,route,route)

$(PNR_DIR)/final.v $(PNR_DIR)/final.def: $(PNR_DIR)/final.odb ;

$(PNR_DIR)/eco.odb: $(PNR_DIR)/final.odb $(call stage_stamp,eco,$(CONSTRAINT_FILES))
	$(call run_stage,eco,eco)

$(PNR_DIR)/eco.v $(PNR_DIR)/eco.def: $(PNR_DIR)/eco.odb ;

# ============================================================================
# GDS
# ============================================================================
# The cells' layouts are merged onto a routed DEF with the platform's layer
# map. The SRAMs have no layout in the kit and stay black boxes.
KLAYOUT       ?= klayout
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
GDS_CELLS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    > $(PNR_DIR)/$*_gds.log 2>&1 || { tail -20 $(PNR_DIR)/$*_gds.log; exit 1; }
	tail -2 $(PNR_DIR)/$*_gds.log

# ============================================================================
# Picture and floorplan check
# ============================================================================
$(LAYOUT_IMAGE): $(PNR_DIR)/eco.def flow/image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) IMAGE_FILE=$@ IMAGE_STAGE=eco \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/image.tcl \
	    > $(PNR_DIR)/image.log 2>&1 || { tail -20 $(PNR_DIR)/image.log; exit 1; }

# Placement by unit and the clock tree, drawn from the routed DEF
LAYOUT_PICTURES := doc/images/placement.png doc/images/clock_tree.png
PICTURE_WIDTH   := 480

$(LAYOUT_PICTURES) &: $(PNR_DIR)/eco.def flow/pictures.py
	mkdir -p doc/images
	$(KLAYOUT) -zz -r flow/pictures.py -rd def_file=$< -rd lef_files="$(GDS_LEFS)" \
	    -rd placement_png=$(abspath doc/images/placement.png) -rd clock_png=$(abspath doc/images/clock_tree.png) \
	    -rd image_width=$(PICTURE_WIDTH) > $(PNR_DIR)/pictures.log 2>&1 || { tail -20 $(PNR_DIR)/pictures.log; exit 1; }
	grep -v "^Warning" $(PNR_DIR)/pictures.log

$(PNR_DIR)/floorplan_check.txt: $(PNR_DIR)/placed.def scripts/check_floorplan.py flow/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --pnr-dir $(PNR_DIR) --flow-home $(FLOW_HOME) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: floorplan place cts route eco gds layout layout_image check_floorplan
floorplan: $(PNR_DIR)/scan_swap.odb
place: $(PNR_DIR)/placed.odb
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/final.odb
eco: $(PNR_DIR)/eco.odb
gds: $(PNR_DIR)/eco.gds
layout: eco gds
layout_image: $(LAYOUT_IMAGE) $(LAYOUT_PICTURES)
check_floorplan: $(PNR_DIR)/floorplan_check.txt

LEC_NETLIST    := $(PNR_DIR)/placed.v
EARLY_DESIGN   := $(PNR_DIR)/placed.def
SIGNOFF_INPUTS := $(SYNTH_NETLIST) $(PNR_DIR)/eco.def $(PNR_DIR)/eco.gds

clean::
	rm -rf $(PNR_DIR)

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, netlist, Liberty at SS and FF, SPEF and the SDC of both modes, from
# the ECO layout and the parasitics of the last whole sign-off run. The kit
# has one set of extraction rules, so one SPEF serves both corners.
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full
HANDOFF_ENV     = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff
handoff: $(PNR_DIR)/eco.odb $(PNR_DIR)/eco.gds
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 || { tail -20 $(HANDOFF_DIR)/slow.log; exit 1; }
	$(HANDOFF_ENV) HANDOFF_CORNER=fast HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/FF.spef \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 || { tail -20 $(HANDOFF_DIR)/fast.log; exit 1; }
	cp $(PNR_DIR)/eco.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_DIR)/$(TOP).spef
	cp constraints/func.sdc $(HANDOFF_DIR)/$(TOP)_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
	cp constraints/ports.tcl $(HANDOFF_DIR)/ports.tcl
	ls -l $(HANDOFF_DIR)

# ============================================================================
# stages.mk  Layout stages of katabatic_qrd from floorplan to GDS
# ============================================================================
# Each stage reads the database of the one before. A stage is rebuilt when
# that database is rebuilt or the content of its own script, the settings
# or its constraints changes.

PNR_DIR      ?= $(BUILD)/pnr
ECO_PNR_DIR  ?= $(BUILD)/pnr_eco
PNR_NETLIST  ?= $(SYNTH_NETLIST)
OPENROAD     ?= openroad
PYTHON       ?= python3
LAYOUT_IMAGE := doc/images/layout$(GRADE_SUFFIX).png

# Layout settings that a configuration's settings file overrides, for the
# layout and for every script that reads the layout settings
SETTINGS_ENV = DIE_WIDTH=$(GRADE_DIE_WIDTH) DIE_HEIGHT=$(GRADE_DIE_HEIGHT) SPARE_GATE_COUNT=$(GRADE_SPARE_GATES) \
    BANK_SIDE_RESERVE=$(GRADE_BANK_SIDE_RESERVE) BANK_TOP_RESERVE=$(GRADE_BANK_TOP_RESERVE) \
    UNIT_RESULT_LOGIC=$(GRADE_UNIT_RESULT_LOGIC) ROUTE_START_SLACK=$(GRADE_ROUTE_START_SLACK) \
    DRV_SLEW_MARGIN=$(GRADE_DRV_SLEW_MARGIN) PLACE_ROUTABILITY=$(GRADE_PLACE_ROUTABILITY) \
    SCAN_ENABLE_TREES=$(GRADE_SCAN_ENABLE_TREES) PLACE_ROUTE_REPAIR=$(GRADE_PLACE_ROUTE_REPAIR) \
    PORT_BUDGETS_ON_ROUTES=$(GRADE_PORT_BUDGETS_ON_ROUTES) ROUTE_GR_REPAIR=$(GRADE_ROUTE_GR_REPAIR)

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) NETLIST=$(PNR_NETLIST) PNR_DIR=$(PNR_DIR) \
    PNR_THREADS=$(THREADS) FUNC_SDC=$(GRADE_FUNC_SDC) LAYOUT_HOOKS=$(PNR_HOOKS) \
    GRADE=$(GRADE) UTILIZATION_BAND=$(GRADE_UTILIZATION) PIN_PLACES=$(GRADE_PIN_PLACES) \
    PIN_ORDER=$(GRADE_PIN_ORDER) $(SETTINGS_ENV)

run_stage = mkdir -p $(PNR_DIR) && $(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 \
    || { tail -40 $(PNR_DIR)/$(2).log; exit 1; }

# The thread count is left out of the stamps: any make call recomputes them,
# and one with another count would otherwise rebuild every stage.
stage_stamp = $(call content_stamp,$(PNR_DIR)/$(1).sha256,flow/$(1).tcl flow/settings.tcl $(PNR_HOOKS) $(2),$(SETTINGS_ENV) $(3))

# Settings of the floorplan that come from the configuration's settings file
FLOORPLAN_WORDS = $(GRADE_PIN_ORDER) $(GRADE_UTILIZATION)

# ============================================================================
# Stages
# ============================================================================
$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) \
    $(call stage_stamp,floorplan,$(GRADE_PIN_PLACES) $(if $(GRADE_PIN_ORDER),flow/pin_places.tsv),$(FLOORPLAN_WORDS))
	$(call run_stage,floorplan,floorplan)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/floorplan.odb $(call stage_stamp,pdn)
	$(call run_stage,pdn,pdn)

$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/pdn.odb $(call stage_stamp,scan_swap)
	$(call run_stage,scan_swap,scan_swap)

$(PNR_DIR)/guides.odb: $(PNR_DIR)/scan_swap.odb $(call stage_stamp,guides)
	$(call run_stage,guides,guides)

$(PNR_DIR)/scan_stitch.odb: $(PNR_DIR)/guides.odb $(call stage_stamp,scan_stitch)
	$(call run_stage,scan_stitch,scan_stitch)

$(PNR_DIR)/scan_stitch.def: $(PNR_DIR)/scan_stitch.odb ;

$(PNR_DIR)/placed.odb: $(PNR_DIR)/scan_stitch.odb $(call stage_stamp,place,$(CONSTRAINT_FILES) flow/spares.tcl)
	$(call run_stage,place,placed)

$(PNR_DIR)/placed.v $(PNR_DIR)/placed.def: $(PNR_DIR)/placed.odb ;

# Input read bus and result bus of every unit on the placed database
$(PNR_DIR)/reports/placed_bus.rpt: $(PNR_DIR)/placed.odb $(call stage_stamp,bus_report,$(CONSTRAINT_FILES))
	$(call run_stage,bus_report,bus_report)
	cat $@

$(PNR_DIR)/cts.odb: $(PNR_DIR)/placed.odb $(call stage_stamp,cts,$(CONSTRAINT_FILES) flow/spares.tcl)
	$(call run_stage,cts,cts)

$(PNR_DIR)/final.odb: $(PNR_DIR)/cts.odb $(call stage_stamp,route,$(CONSTRAINT_FILES))
	$(call run_stage,route,route)

$(PNR_DIR)/final.v $(PNR_DIR)/final.def: $(PNR_DIR)/final.odb ;

$(PNR_DIR)/leakage.odb: $(PNR_DIR)/final.odb $(call stage_stamp,leakage,$(CONSTRAINT_FILES))
	$(call run_stage,leakage,leakage)

$(PNR_DIR)/leakage.def: $(PNR_DIR)/leakage.odb ;

$(PNR_DIR)/eco.odb: $(PNR_DIR)/leakage.odb $(call stage_stamp,eco,$(CONSTRAINT_FILES))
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
# Pin abstracts
# ============================================================================
# An abstract of a stage's database, for the pin checks of the placed layout
$(PNR_DIR)/%.lef: $(PNR_DIR)/%.odb $(call stage_stamp,pin_lef)
	$(LAYOUT_ENV) LEF_STAGE=$* $(PNR) flow/pin_lef.tcl > $(PNR_DIR)/$*_lef.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/$*_lef.log; exit 1; }
	grep '^wrote' $(PNR_DIR)/$*_lef.log

# The derivative's pins against the 1.0 GHz grade's: names, direction, use,
# layers and sides, and each bus in bit order. The target only reads both
# placed abstracts. Building the other configuration's layout from here
# would rewrite its stage stamps while a make of its own may be running.
PIN_SIDE_CONFIGURATIONS := $(firstword $(GRADES)) $(firstword $(DERIVATIVES))
PIN_SIDE_LEFS           := $(strip $(foreach grade,$(PIN_SIDE_CONFIGURATIONS), \
                               $(shell sed -n 's/^GRADE_BUILD *:= *//p' grades/$(grade).mk)/pnr/placed.lef))

.PHONY: pin_lef compare_pin_sides
pin_lef: $(PNR_DIR)/placed.lef

compare_pin_sides:
	@set -- $(PIN_SIDE_LEFS); for grade in $(PIN_SIDE_CONFIGURATIONS); do \
	    [ -s $$1 ] || { echo "compare_pin_sides: no $$1, make pin_lef GRADE=$$grade first"; exit 1; }; \
	    shift; \
	done
	$(PYTHON) scripts/compare_lef.py --sides --bus-order \
	    --reference $(firstword $(PIN_SIDE_LEFS)) --candidate $(lastword $(PIN_SIDE_LEFS))

# ============================================================================
# Supply tie
# ============================================================================
# The chip's M8 straps cross the block and drop onto its M7 supply pins, so
# the static drop is fed where they cross. The drop is judged for the chip's
# straps of each net every CHIP_STRAP_PITCH um, VDD and VSS half that apart.
# The feed points are generated from the power grid stage into the sign-off
# configuration, and CI compares them with a fresh copy.
CHIP_STRAP_PITCH := 21.6
CHIP_STRAP_WIDTH := 1.6

supply_sources_run = $(SETTINGS_ENV) $(PYTHON) scripts/supply_tie.py sources --def $(PNR_DIR)/pdn.def \
    --settings flow/settings.tcl --pitch $(CHIP_STRAP_PITCH) --strap-width $(CHIP_STRAP_WIDTH) \
    --output $(GRADE_SUPPLY_SOURCES)

.PHONY: supply_sources check_supply_sources check_supply_tie
supply_sources: $(PNR_DIR)/pdn.odb
	$(supply_sources_run)

check_supply_sources: $(PNR_DIR)/pdn.odb
	$(supply_sources_run) --compare

# The placed abstract's supply pins and free layers against the tie
check_supply_tie: $(PNR_DIR)/placed.lef
	$(SETTINGS_ENV) $(PYTHON) scripts/supply_tie.py check --lef $< --settings flow/settings.tcl

# ============================================================================
# Picture, floorplan check and spare cells
# ============================================================================
$(LAYOUT_IMAGE): $(PNR_DIR)/eco.def flow/image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) IMAGE_FILE=$@ IMAGE_STAGE=eco \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/image.tcl \
	    > $(PNR_DIR)/image.log 2>&1 || { tail -20 $(PNR_DIR)/image.log; exit 1; }

# Placement by unit and the clock tree, drawn from the routed DEF
LAYOUT_PICTURES := doc/images/placement$(GRADE_SUFFIX).png doc/images/clock_tree$(GRADE_SUFFIX).png
PICTURE_WIDTH   := 480

$(LAYOUT_PICTURES) &: $(PNR_DIR)/eco.def flow/pictures.py
	mkdir -p doc/images
	$(KLAYOUT) -zz -r flow/pictures.py -rd def_file=$< -rd lef_files="$(GDS_LEFS)" \
	    -rd placement_png=$(abspath $(firstword $(LAYOUT_PICTURES))) -rd clock_png=$(abspath $(lastword $(LAYOUT_PICTURES))) \
	    -rd image_width=$(PICTURE_WIDTH) > $(PNR_DIR)/pictures.log 2>&1 || { tail -20 $(PNR_DIR)/pictures.log; exit 1; }
	grep -v "^Warning" $(PNR_DIR)/pictures.log

# Spare groups and the clock gates beside them, drawn from the routed DEF
SPARE_PICTURE := doc/images/spare_cells$(GRADE_SUFFIX).png

$(SPARE_PICTURE): $(PNR_DIR)/eco.def flow/pictures.py
	mkdir -p $(dir $@)
	$(KLAYOUT) -zz -r flow/pictures.py -rd def_file=$< -rd lef_files="$(GDS_LEFS)" \
	    -rd spares_png=$(abspath $@) -rd image_width=$(PICTURE_WIDTH) \
	    > $(PNR_DIR)/spare_picture.log 2>&1 || { tail -20 $(PNR_DIR)/spare_picture.log; exit 1; }
	grep -v "^Warning" $(PNR_DIR)/spare_picture.log

$(PNR_DIR)/floorplan_check.txt: $(PNR_DIR)/placed.def scripts/check_floorplan.py flow/settings.tcl \
    $(wildcard signoff/pending)
	$(SETTINGS_ENV) $(PYTHON) scripts/check_floorplan.py --pnr-dir $(PNR_DIR) --flow-home $(FLOW_HOME) \
	    --grade $(GRADE) --utilization $(GRADE_UTILIZATION) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Spare groups of one stage's DEF, the placed one by default (make
# check_spares SPARE_STAGE=final, or eco for the signed-off layout).
SPARE_STAGE ?= placed

# Without this, make -o on the DEF of a stage that has no DEF rule of its
# own (cts) deletes that DEF as an intermediate file
.SECONDARY: $(PNR_DIR)/$(SPARE_STAGE).def

$(PNR_DIR)/%_spares.txt: $(PNR_DIR)/%.def scripts/check_spares.py scripts/check_floorplan.py flow/settings.tcl \
    $(wildcard signoff/pending)
	$(SETTINGS_ENV) $(PYTHON) scripts/check_spares.py --def $< --flow-home $(FLOW_HOME) --grade $(GRADE) $(if $(filter placed,$*),--placed) \
	    > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The same check on the metal ECO's layout, where used spares must have no
# open input
$(ECO_PNR_DIR)/%_spares.txt: $(ECO_PNR_DIR)/%.def scripts/check_spares.py scripts/check_floorplan.py \
    flow/settings.tcl
	$(SETTINGS_ENV) $(PYTHON) scripts/check_spares.py --def $< --flow-home $(FLOW_HOME) --grade $(GRADE) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: floorplan place bus_report cts route leakage eco gds layout layout_image check_floorplan check_spares
floorplan: $(PNR_DIR)/scan_swap.odb
place: $(PNR_DIR)/placed.odb
bus_report: $(PNR_DIR)/reports/placed_bus.rpt
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/final.odb
leakage: $(PNR_DIR)/leakage.odb
eco: $(PNR_DIR)/eco.odb
gds: $(PNR_DIR)/eco.gds
layout: eco gds
layout_image: $(LAYOUT_IMAGE) $(LAYOUT_PICTURES) $(SPARE_PICTURE)
check_floorplan: $(PNR_DIR)/floorplan_check.txt $(PNR_DIR)/placed_spares.txt
check_spares: $(PNR_DIR)/$(SPARE_STAGE)_spares.txt

LEC_NETLIST    := $(PNR_DIR)/placed.v
EARLY_DESIGN   := $(PNR_DIR)/placed.def
SIGNOFF_INPUTS := $(SYNTH_NETLIST) $(PNR_DIR)/eco.def $(PNR_DIR)/eco.gds

clean::
	rm -rf $(PNR_DIR)

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, netlist, Liberty at SS and FF, SPEF and the SDC of both modes, from
# the signed-off layout and the parasitics of the whole sign-off run that
# read it.
# The kit has one set of extraction rules, so one SPEF serves both corners.
# Every view is then read back by the open timer, OpenROAD and KLayout, and
# compared with the layout and with sign-off, and the integration notes get
# their generated tables from the views.
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_LAYOUT   ?= $(PNR_DIR)/eco
HANDOFF_SIGNOFF  ?= $(BUILD)/signoff/full
HANDOFF_READBACK  = $(HANDOFF_DIR)/readback
HANDOFF_RUN      ?= make handoff on the layout of the working tree after commit $(shell git rev-parse --short HEAD)
HANDOFF_DOC      ?= doc/integration.rst
STA              ?= sta
PYTHON_EXE       ?= python3
HANDOFF_MACROS   := $(basename $(notdir $(SRAM_LIBS)))
HANDOFF_VIEWS    := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_ss.lib $(TOP)_ff.lib $(TOP).spef \
                    $(foreach mode,func shift,$(TOP)_$(mode)_ss.sdc $(TOP)_$(mode)_ff.sdc)

handoff_spef = $(HANDOFF_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef
handoff_libs = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

# $(call handoff_view,CORNER,VIEW,MODE): one layout session at one corner
handoff_view = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_LAYOUT).odb HANDOFF_CORNER=$(1) HANDOFF_VIEW=$(2) \
    HANDOFF_MODE=$(3) HANDOFF_SPEF=$(call handoff_spef,$(1)) $(PNR) flow/handoff.tcl \
    > $(HANDOFF_DIR)/$(2)_$(3)_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(2)_$(3)_$(1).log; exit 1; }

# $(call handoff_readback,TOOL,SUFFIX,NAME,SETTINGS): one read-back session
handoff_readback = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SUFFIX=$(2) HANDOFF_MACROS="$(HANDOFF_MACROS)" \
    HANDOFF_LIBS="$(call handoff_libs,$(2))" \
    HANDOFF_REPORT=$(HANDOFF_READBACK)/$(3)_$(2).tsv $(4) \
    $(1) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_readback.tcl \
    > $(HANDOFF_READBACK)/$(3)_$(2).log 2>&1 || { tail -20 $(HANDOFF_READBACK)/$(3)_$(2).log; exit 1; }

# Both grades' views, each from its own signed-off layout, then the drop-in
# comparison of their LEF views: same outline, pins, layers and places.
HANDOFF_LEFS := $(foreach grade,$(GRADES),$(shell sed -n 's/^GRADE_BUILD *:= *//p' grades/$(grade).mk)/handoff/$(TOP).lef)

.PHONY: handoff handoff_grade compare_lef
handoff:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory handoff_grade GRADE=$(grade) &&) true
	$(MAKE) --no-print-directory compare_lef

compare_lef:
	$(PYTHON) scripts/compare_lef.py --reference $(firstword $(HANDOFF_LEFS)) --candidate $(lastword $(HANDOFF_LEFS))

# The derivative's hand-off abstract against the 1.0 GHz grade's, as
# compare_pin_sides holds their placed abstracts. Outline and pin places
# differ by design and are only reported.
HANDOFF_PIN_LEFS := $(strip $(foreach grade,$(PIN_SIDE_CONFIGURATIONS), \
                        $(shell sed -n 's/^GRADE_BUILD *:= *//p' grades/$(grade).mk)/handoff/$(TOP).lef))

.PHONY: compare_handoff_pins
compare_handoff_pins:
	@set -- $(HANDOFF_PIN_LEFS); for grade in $(PIN_SIDE_CONFIGURATIONS); do \
	    [ -s $$1 ] || { echo "compare_handoff_pins: no $$1, make handoff_grade GRADE=$$grade first"; exit 1; }; \
	    shift; \
	done
	$(PYTHON) scripts/compare_lef.py --sides --bus-order \
	    --reference $(firstword $(HANDOFF_PIN_LEFS)) --candidate $(lastword $(HANDOFF_PIN_LEFS))

# ============================================================================
# Configuration table
# ============================================================================
# Every configuration side by side in the integration notes, from its
# release outputs: the hand-off views, the whole sign-off run that they were
# read back against, and the power check. The slot is the specification's
# (section 2): three 20 MHz carriers are 3,600 subcarriers, to be finished in
# 385 us of each 500 us slot.
SLOT_US             := 500
SLOT_WINDOW_US      := 385
CARRIER_SUBCARRIERS := 1200

configuration_title_katabatic_qrd     := 1.0 GHz grade
configuration_title_katabatic_qrd_1g2 := 1.2 GHz grade
configuration_title_katabatic_qrd_4c  := Four-carrier derivative

.PHONY: configuration_table
configuration_table:
	$(PYTHON) scripts/configuration_table.py --doc $(HANDOFF_DOC) --slot-us $(SLOT_US) --window-us $(SLOT_WINDOW_US) \
	    --carrier-subcarriers $(CARRIER_SUBCARRIERS) \
	    $(foreach config,$(CONFIGURATIONS),--configuration $(config) "$(configuration_title_$(config))" \
	        $(shell sed -n 's/^GRADE_BUILD *:= *//p' grades/$(config).mk))

# The views are written from the layout that sign-off read, whose hashes the
# inputs check compares, so the layout is not a prerequisite. A rebuild here
# could only fail that check. The GDS merge is dated against flow/gds.py,
# which a fresh clone dates after every build, and its writer stamps the time
# into the stream.
handoff_grade:
	for file in $(addprefix $(HANDOFF_LAYOUT),.odb .def .gds); do \
	    test -s $$file || { echo "no layout $$file, make signoff GRADE=$(GRADE) first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_READBACK)
	$(PYTHON) scripts/handoff_check.py inputs --signoff $(HANDOFF_SIGNOFF) --layout $(HANDOFF_LAYOUT).def $(HANDOFF_LAYOUT).gds
	cmp -s $(call handoff_spef,slow) $(call handoff_spef,fast) || { echo "the SS and FF parasitics differ"; exit 1; }
	$(call handoff_view,slow,model,func)
	$(call handoff_view,fast,model,func)
	$(call handoff_view,slow,constraints,func)
	$(call handoff_view,slow,constraints,shift)
	$(call handoff_view,fast,constraints,func)
	$(call handoff_view,slow,sdc,func)
	$(call handoff_view,slow,sdc,shift)
	$(call handoff_view,fast,sdc,func)
	$(call handoff_view,fast,sdc,shift)
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(call handoff_spef,slow) $(HANDOFF_DIR)/$(TOP).spef
	for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "view $$view is missing or empty"; exit 1; }; \
	done
	$(PYTHON) scripts/handoff_check.py wrapper --netlist $(HANDOFF_DIR)/$(TOP).v --output $(HANDOFF_READBACK)/$(TOP)_top.v
	$(foreach suffix,ss ff, \
	    $(foreach mode,func shift,$(call handoff_readback,$(STA),$(suffix),constraints_$(mode),HANDOFF_CHECK=constraints HANDOFF_MODE=$(mode));) \
	    $(call handoff_readback,$(STA),$(suffix),arcs_flat,HANDOFF_CHECK=arcs HANDOFF_SOURCE=flat); \
	    $(call handoff_readback,$(OPENROAD),$(suffix),arcs_model,HANDOFF_CHECK=arcs HANDOFF_SOURCE=model \
	        HANDOFF_LEFS=$(firstword $(GDS_LEFS)) HANDOFF_WRAPPER=$(HANDOFF_READBACK)/$(TOP)_top.v);)
	$(SETTINGS_ENV) $(PYTHON_EXE) scripts/handoff_check.py check --views $(HANDOFF_DIR) --readback $(HANDOFF_READBACK) \
	    --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_LAYOUT).def --gds $(HANDOFF_LAYOUT).gds --settings flow/settings.tcl --grade $(GRADE) \
	    > $(HANDOFF_DIR)/readback.rpt || { cat $(HANDOFF_DIR)/readback.rpt; exit 1; }
	cat $(HANDOFF_DIR)/readback.rpt
	$(SETTINGS_ENV) $(PYTHON) scripts/supply_tie.py check --lef $(HANDOFF_DIR)/$(TOP).lef --settings flow/settings.tcl \
	    > $(HANDOFF_DIR)/supply_tie.rpt || { cat $(HANDOFF_DIR)/supply_tie.rpt; exit 1; }
	cat $(HANDOFF_DIR)/supply_tie.rpt
	$(if $(HANDOFF_TABLES),$(MAKE) --no-print-directory handoff_tables)
	ls -l $(HANDOFF_DIR)

# The configuration's tables of the integration notes, from its views. The
# release writes them once every configuration is built, since two makes
# side by side would both rewrite the notes.
.PHONY: handoff_tables
handoff_tables:
	test -s $(HANDOFF_DIR)/readback.rpt || { echo "no read-back of the views in $(HANDOFF_DIR)"; exit 1; }
	$(PYTHON) scripts/handoff_tables.py --views $(HANDOFF_DIR) --readback $(HANDOFF_DIR)/readback.rpt \
	    --run "$(HANDOFF_RUN)" --doc $(HANDOFF_DOC) --suffix=$(GRADE_SUFFIX) --tables $(HANDOFF_TABLES)

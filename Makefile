# ============================================================================
# Makefile  Build and sign-off of the Katabatic-QRD block
# ============================================================================
# The commands of each tool and their recipes are in tools/tools.mk, and the
# layout stages in flow/stages.mk.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# ============================================================================
# Design
# ============================================================================
TOP       := katabatic_qrd
THREADS   ?= 8

# ============================================================================
# Configuration
# ============================================================================
# GRADE selects the configuration, named as its sign-off configuration. Each
# keeps what differs from the 1.0 GHz grade in grades/GRADE.mk: the clock
# period, the build folder, the constraints, the utilization band, the power
# budgets, and for the derivative its unit count, top and outline. The two
# speed grades are released together. The four-carrier derivative is built
# and checked in the same way but is not yet part of the release.
GRADES         := katabatic_qrd katabatic_qrd_1g2
DERIVATIVES    := katabatic_qrd_4c
CONFIGURATIONS := $(GRADES) $(DERIVATIVES)
GRADE          ?= katabatic_qrd

ifeq ($(filter $(GRADE),$(CONFIGURATIONS)),)
$(error GRADE must be one of $(CONFIGURATIONS))
endif

# Defaults of the 1.0 GHz grade, which a settings file may override
GRADE_TOP_FILE    := rtl/katabatic_qrd.sv
GRADE_DIE_WIDTH   :=
GRADE_DIE_HEIGHT  :=
GRADE_PIN_ORDER   :=
GRADE_SPARE_GATES :=
GRADE_BANK_SIDE_RESERVE :=
GRADE_BANK_TOP_RESERVE  :=
GRADE_UNIT_RESULT_LOGIC :=
GRADE_ROUTE_START_SLACK :=
GRADE_SCAN_BENCH  :=
GRADE_DRV_SLEW_MARGIN   :=
GRADE_PLACE_ROUTABILITY :=
GRADE_SCAN_ENABLE_TREES :=
GRADE_PLACE_ROUTE_REPAIR :=
GRADE_PORT_BUDGETS_ON_ROUTES :=
GRADE_ROUTE_GR_REPAIR   :=
GRADE_SUPPLY_SOURCES    := signoff/common/supply_sources.toml
include grades/$(GRADE).mk

BUILD          := $(GRADE_BUILD)
SIGNOFF_CONFIG := signoff/$(GRADE).toml

# $(call clock_period_ns,SDC) is the clk period that SDC creates, in ns.
clock_period_ns = $(shell awk '$$1 == "create_clock" && $$3 == "clk" \
    {for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) / 1000}' $(1))

# The compute clock period that every own simulation of the grade passes to
# its bench, and the period of the grade's constraints that the power check
# holds the bench's clock to
BENCH_PERIOD     := +period_ns=$(GRADE_PERIOD_NS)
CONSTRAINT_PERIOD = $(call clock_period_ns,$(GRADE_FUNC_SDC))

# A derivative's own top takes the shared top's place in the list, so that
# the grades' list stays as it was.
RTL_PACKAGE      := rtl/qrd_pkg.sv
RTL_FILES        := $(RTL_PACKAGE) $(strip $(patsubst rtl/$(TOP).sv,$(GRADE_TOP_FILE), \
                        $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))))
CONSTRAINT_FILES := $(sort $(GRADE_FUNC_SDC) constraints/shift.sdc constraints/ports.tcl)
SYNTH_SDC        := $(GRADE_SYNTH_SDC)

# The unit count defaults to the top's own parameter, so that every build and
# check of the RTL agrees with it.
NUM_UNITS ?= $(shell sed -n 's/^ *parameter int NUM_UNITS *= *\([0-9]*\).*/\1/p' $(GRADE_TOP_FILE))

# ============================================================================
# Kit
# ============================================================================
FLOW_HOME   ?= /opt/orfs/flow
ASAP7_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAM views are typical only and serve every corner. They come last,
# because the first Liberty file read sets the units.
SRAM_LIBS := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_64x256.lib
SLOW_LIBS := $(strip $(call corner_libs,SS) $(SRAM_LIBS))
FAST_LIBS := $(strip $(call corner_libs,FF) $(SRAM_LIBS))

# ============================================================================
# Content stamps
# ============================================================================
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the content
# of FILES or the WORDS change, and gives its name. A stage that depends on
# its stamp is rebuilt on content, never on dates alone.
content_stamp = $(strip $(shell mkdir -p $(dir $(1)) && \
    { sha256sum $(2) 2>&1; echo '$(strip $(3))'; } | sha256sum > $(1).new && \
    if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi && \
    echo $(1)))

# ============================================================================
# Stages
# ============================================================================
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LEC_DIR       ?= $(BUILD)/lec

# Procedures that the layout stages call for the layout tool's own options
PNR_HOOKS := tools/layout_hooks.tcl

.PHONY: all synth lec early signoff clean check-tools
all: synth

include flow/stages.mk
include flow/metal_eco.mk

# The last netlist of the flow is proved against the RTL: the layout stages
# set it to their placed netlist, else it is the synthesized one.
LEC_NETLIST    ?= $(SYNTH_NETLIST)
EARLY_DESIGN   ?= $(SYNTH_NETLIST)
SIGNOFF_INPUTS ?= $(SYNTH_NETLIST)

include tools/tools.mk
include tools/checks.mk flow/checks.mk
include flow/path_classes.mk
include formal/formal.mk
include verif/verif.mk verif/clock_ctrl.mk verif/override_power.mk verif/own_check_tests.mk

synth: $(SYNTH_NETLIST)

lec: $(LEC_DIR)/equivalent

# Each partial sign-off run gets its own folder, since a run empties it.
SIGNOFF_DIR := $(BUILD)/signoff

early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DESIGN) --out $(SIGNOFF_DIR)/early

# The whole sign-off run, then the project's own checks on its final netlist
# and parasitics: scan shift, reset from X, idle power ratio, loop paths, Vt
# share, spare cells, the CLOCK_CTRL cases, scan shift with CG_DISABLE at 0
# and 1, the idle power with CG_DISABLE at 1, and the metal ECO stage's test
# list on the signed-off layout. The first failure stops make.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

SIGNOFF_JOBS ?= $(THREADS)

signoff: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) --no-print-directory checks final_reports check_spares SPARE_STAGE=eco FINAL_SIGNOFF_DIR=$(SIGNOFF_DIR)/full
	$(MAKE) --no-print-directory bench_clock_ctrl check_scan_override check_override_power \
	    FINAL_SIGNOFF_DIR=$(SIGNOFF_DIR)/full
	$(MAKE) --no-print-directory metal_eco_tests

# ============================================================================
# Release
# ============================================================================
# Each configuration: the whole sign-off with the own checks, the report of
# the scan enable paths, then the hand-off views of the signed-off layout
# and the pictures. A configuration
# runs under the release bars unless the pending file lists a sign-off item
# of it (NAME:CHECK). It then ends open with those misses and still goes on
# to its views. The sign-off command takes no --record under the release
# bars, so the release compares its figures with those of a recorded make
# signoff run of each configuration (SIGNOFF_FLAGS=--record).
#
# The layout of each configuration is built at its own pinned thread count
# (RELEASE_THREADS of its settings file), since the router's result follows
# the count: the grades at release 1.4's 8 threads, so that their layouts
# stay release 1.4's. The configurations run side by side, each in its own
# build folder with four sign-off jobs, so that three sign-off runs fit the
# machine's memory. The tables of the integration notes are written once
# every configuration is done, one configuration at a time.
grade_listed = $(shell grep -cE '^$(1):' signoff/pending 2>/dev/null)
release_flags = $(if $(filter 0,$(call grade_listed,$(1))),--release)
release_threads = $(shell sed -n 's/^RELEASE_THREADS *:= *//p' grades/$(1).mk)
RELEASE_SIGNOFF_JOBS := 4
RELEASE_RUN = make release of commit $$(git rev-parse --short HEAD)

.PHONY: release release_streams release_grade $(addprefix release-,$(CONFIGURATIONS))
release:
	$(MAKE) --no-print-directory -j $(words $(CONFIGURATIONS)) --output-sync=recurse release_streams
	$(foreach config,$(CONFIGURATIONS),$(MAKE) --no-print-directory handoff_tables GRADE=$(config) \
	    HANDOFF_RUN="$(RELEASE_RUN)" &&) true
	$(MAKE) --no-print-directory compare_lef
	$(MAKE) --no-print-directory compare_handoff_pins
	$(MAKE) --no-print-directory configuration_table
	$(MAKE) --no-print-directory own_check_tests

release_streams: $(addprefix release-,$(CONFIGURATIONS))

$(addprefix release-,$(CONFIGURATIONS)):
	$(MAKE) --no-print-directory -j1 release_grade GRADE=$(patsubst release-%,%,$@) \
	    THREADS=$(call release_threads,$(patsubst release-%,%,$@)) SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS)

release_grade:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=$(call release_flags,$(GRADE))
	$(MAKE) --no-print-directory scan_enable_paths
	$(MAKE) --no-print-directory handoff_grade HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/full HANDOFF_TABLES= \
	    HANDOFF_RUN="$(RELEASE_RUN)"
	$(MAKE) --no-print-directory layout_image

# ============================================================================
# Derived top and released netlists
# ============================================================================
# A configuration with its own unit count has a top derived from the shared
# one, committed beside it and compared with a fresh copy in CI.
derived_units = $(shell sed -n 's/^GRADE_UNITS *:= *//p' grades/$(1).mk)
derive_top = $(PYTHON) scripts/derive_top.py --source rtl/$(TOP).sv --units $(call derived_units,$(1)) \
    --configuration "$(shell sed -n 's/^GRADE_TITLE *:= *//p' grades/$(1).mk)" \
    --output $(shell sed -n 's/^GRADE_TOP_FILE *:= *//p' grades/$(1).mk)

.PHONY: derived_top check_derived_top check_release_netlists
derived_top:
	$(foreach config,$(DERIVATIVES),$(call derive_top,$(config)) &&) true

check_derived_top:
	$(foreach config,$(DERIVATIVES),$(call derive_top,$(config)) --check &&) true

# The synthesized netlists of both speed grades must stay those of release
# 1.4, and the derivative's that of its RTL freeze, byte for byte, while
# the derivative changes shared files or settings. Each line of the table
# names the netlist's origin after the configuration.
RELEASE_NETLISTS := grades/release_netlists.sha256

check_release_netlists:
	$(foreach config,$(CONFIGURATIONS),$(MAKE) --no-print-directory synth GRADE=$(config) &&) true
	@status=0; \
	for config in $(CONFIGURATIONS); do \
	    expected=$$(awk -v config=$$config '$$2 == config {print $$1}' $(RELEASE_NETLISTS)); \
	    origin=$$(awk -v config=$$config '$$2 == config {$$1 = ""; $$2 = ""; sub(/^ +/, ""); print}' $(RELEASE_NETLISTS)); \
	    netlist=$$(sed -n 's/^GRADE_BUILD *:= *//p' grades/$$config.mk)/synth/$(TOP).v; \
	    actual=$$(sha256sum $$netlist | cut -d' ' -f1); \
	    if [ -z "$$expected" ]; then echo "NETLIST FAIL  $$config: no hash in $(RELEASE_NETLISTS)"; status=1; \
	    elif [ "$$actual" = "$$expected" ]; then echo "NETLIST PASS  $$config: $$netlist is that of $$origin ($$actual)"; \
	    else echo "NETLIST FAIL  $$config: $$netlist has $$actual, $$origin has $$expected"; status=1; fi; \
	done; exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# Each configuration runs its own checks in its own build folder, side by
# side with the others. The 1.0 GHz grade runs the function checks on the
# sources with coverage and mutants, the clock gate bench, the CLOCK_CTRL
# cases and the proofs, then the flow through placement, the proof of the
# placed netlist against the RTL, the early sign-off of the placed design,
# the bus report, the floorplan check, the netlist checks, the supply tie of
# the placed abstract and the feed points of the static drop. The 1.2 GHz grade and the
# derivative run their lock, design and bench checks and the same layout
# checks. The 1.2 GHz grade's RTL is the 1.0 GHz grade's, and the
# derivative's differs only in its unit count, so coverage and mutants are
# not run again. Then the derivative's pins are compared with the 1.0 GHz
# grade's, and every configuration's netlist with its fixed one.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_GRADE_CHECKS    := lock,design,bench
CI_THREADS         ?= 5

.PHONY: ci ci-function ci-layout ci-configurations $(addprefix ci-,$(CONFIGURATIONS))
ci: check_derived_top
	$(MAKE) --no-print-directory -j $(words $(CONFIGURATIONS)) --output-sync=recurse ci-configurations
	$(MAKE) --no-print-directory compare_pin_sides
	$(MAKE) --no-print-directory check_release_netlists

ci-configurations: $(addprefix ci-,$(CONFIGURATIONS))

ci-katabatic_qrd:
	$(MAKE) --no-print-directory -j1 ci-function bench_gating bench_clock_ctrl formal ci-layout \
	    GRADE=katabatic_qrd THREADS=$(CI_THREADS)

ci-katabatic_qrd_1g2 ci-katabatic_qrd_4c:
	$(MAKE) --no-print-directory -j1 ci-function ci-layout GRADE=$(patsubst ci-%,%,$@) \
	    CI_FUNCTION_CHECKS=$(CI_GRADE_CHECKS) THREADS=$(CI_THREADS)

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_DIR)/function

ci-layout: place bus_report lec early check_floorplan check_scan check_reset check_scan_idle check_reset_idle pin_lef \
    check_supply_tie check_supply_sources

clean::
	rm -rf $(BUILD)/synth $(BUILD)/synth_* $(BUILD)/lec

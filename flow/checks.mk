# ============================================================================
# checks.mk  Scan shift, reset and idle power checks on the netlists
# ============================================================================
# Needs the simulator runs of tools/checks.mk and the layout variables of
# flow/stages.mk.

CHECK_DIR         := $(BUILD)/checks
FINAL_SIGNOFF_DIR ?= $(BUILD)/signoff/full
PYTHON            ?= python3

# The latest netlist: sign-off's final one, else the router's, else the placed.
CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_SIGNOFF_DIR)/layout/final.v $(PNR_DIR)/final.v) \
                             $(PNR_DIR)/placed.v)

# ============================================================================
# Cell models
# ============================================================================
# The kit ships RVT models at TT only. Every flavour runs on them.
KIT_MODEL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_MODEL_DIR)/, \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_WRAPPERS   := $(CHECK_DIR)/cell_flavours.v
CELL_MODELS     := $(KIT_CELL_MODELS) $(CELL_WRAPPERS)
ACTIVITY_MODELS := $(CHECK_DIR)/cell_activity.v
SRAM_MODELS     := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv

$(CELL_WRAPPERS): scripts/cell_models.py $(KIT_CELL_MODELS)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py --models $(KIT_CELL_MODELS) --output $@

$(ACTIVITY_MODELS): scripts/cell_models.py $(KIT_CELL_MODELS)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py --activity --models $(KIT_CELL_MODELS) --output $@

# ============================================================================
# Scan shift
# ============================================================================
# Each run shifts patterns through all 12 chains with both clocks at the
# shift period, aligned or with one clock 3 ns late.
SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAINS  ?= $(PNR_DIR)/scan_chains.tsv
SCAN_RUNS    := aligned clk_late ctl_late

scan_plusargs_aligned  :=
scan_plusargs_clk_late := +clk_delay_ns=3
scan_plusargs_ctl_late := +ctl_delay_ns=3

# $(call scan_window,CHAINS) is the shift window for the chain table CHAINS,
# twice its longest chain, or nothing for a table without chains.
scan_window = $(shell awk -F'\t' 'NR > 1 {count[$$1]++} \
    END {for (chain in count) if (count[chain] > longest) longest = count[chain]; if (longest) print 2 * longest}' $(1))

# The grades run the testbench's scan bench, whose fixed window of 1,400
# cycles finds chains of up to 700 flops. A configuration with longer
# chains runs a copy that takes its window from the chain table.
SCAN_BENCH        := $(if $(GRADE_SCAN_BENCH),$(GRADE_SCAN_BENCH),tb/scan_shift_tb.sv)
SCAN_BENCH_TOP    := $(basename $(notdir $(SCAN_BENCH)))
SCAN_FIXED_WINDOW := 1400
scan_window_args   = $(if $(GRADE_SCAN_BENCH),+shift_cycles=$(call scan_window,$(1)))
scan_window_check  = $(if $(GRADE_SCAN_BENCH),,--window $(SCAN_FIXED_WINDOW))

SCAN_STAMP := $(call content_stamp,$(SCAN_DIR)/inputs.sha256, \
    $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) scripts/scan_chains.py $(SRAM_MODELS), \
    $(SCAN_NETLIST) $(SCAN_CHAINS))

# Every run reads copies of its inputs, so that a layout stage that rewrites
# them meanwhile cannot mix two netlists in one result.
$(SCAN_DIR)/inputs: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_STAMP)
	rm -rf $@ $@.new
	mkdir -p $@.new
	cp $(SCAN_NETLIST) $@.new/netlist.v
	cp $(SCAN_CHAINS) $@.new/chains.tsv
	echo "$(SCAN_NETLIST) $(SCAN_CHAINS)" > $@.new/source
	mv $@.new $@

$(SCAN_DIR)/%.txt: $(SCAN_DIR)/inputs $(CELL_MODELS)
	$(call check_sim,$(SCAN_BENCH_TOP),$(CELL_MODELS) $(SRAM_MODELS) $</netlist.v $(SCAN_BENCH), \
	    $(call scan_window_args,$</chains.tsv) $(scan_plusargs_$*),$(SCAN_DIR)/$*.log)
	$(PYTHON) scripts/scan_chains.py --netlist $</netlist.v --chain-list $</chains.tsv \
	    --simulation $(SCAN_DIR)/$*.log $(scan_window_check) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(CHECK_DIR)/scan_shift.txt: $(addprefix $(SCAN_DIR)/,$(addsuffix .txt,$(SCAN_RUNS)))
	{ echo "Copy of $$(cat $(SCAN_DIR)/inputs/source)"; echo; \
	  for run in $(SCAN_RUNS); do echo "Run $$run"; cat $(SCAN_DIR)/$$run.txt; echo; done; } > $@
	cat $(SCAN_DIR)/aligned.txt
	grep -h "SCAN CHAINS" $^

# ============================================================================
# Reset from an unknown state
# ============================================================================
# Both resets at their minimum lengths, with the ctl_rst_n pulse starting
# together with rst_n, 8 ns before, 8 ns after, or once rst_n has ended.
RESET_DIR     := $(CHECK_DIR)/reset
RESET_NETLIST ?= $(CHECK_NETLIST)
RESET_RUNS    := together ctl_first ctl_later ctl_after

reset_plusargs_together  := +ctl_offset_ns=0
reset_plusargs_ctl_first := +ctl_offset_ns=-8
reset_plusargs_ctl_later := +ctl_offset_ns=8
reset_plusargs_ctl_after := +ctl_offset_ns=20

reset_design_rtl     = $(RTL_FILES)
reset_design_netlist = $(RESET_DIR)/inputs/netlist.v

RESET_STAMP := $(call content_stamp,$(RESET_DIR)/inputs.sha256, \
    $(RESET_NETLIST) $(RTL_FILES) tb/reset_unknown_tb.sv $(SRAM_MODELS), $(RESET_NETLIST))
RESET_LOGS  := $(foreach design,rtl netlist,$(foreach run,$(RESET_RUNS),$(RESET_DIR)/$(design).$(run).log))

$(RESET_DIR)/inputs: $(RESET_NETLIST) $(RESET_STAMP)
	rm -rf $@ $@.new
	mkdir -p $@.new
	cp $(RESET_NETLIST) $@.new/netlist.v
	mv $@.new $@

$(RESET_DIR)/%.log: $(RESET_DIR)/inputs $(CELL_MODELS)
	$(call check_sim,reset_unknown_tb, \
	    $(CELL_MODELS) $(reset_design_$(basename $*)) $(SRAM_MODELS) tb/reset_unknown_tb.sv, \
	    $(reset_plusargs_$(subst .,,$(suffix $*))),$@.run)
	grep -q "^RESETX PASS" $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

$(CHECK_DIR)/reset_unknown.txt: $(RESET_LOGS)
	{ echo "Netlist $(RESET_NETLIST)"; \
	  for log in $^; do printf "%-28s %s\n" "$$(basename $$log .log)" "$$(grep -h '^RESETX' $$log | tr '\n' ' ')"; done; \
	} > $@
	cat $@

# ============================================================================
# Idle-to-full power ratio
# ============================================================================
# The final netlist runs the bench's idle and workload runs twice: once
# whole, for its verdict and the window figures, and once up to the end of
# the window with its activity and port traffic recorded over the window.
# The power of each window is then computed at every corner on the routed
# netlist with that corner's extracted parasitics of the sign-off run. The
# verdict is taken at SS, where leakage is the largest share of idle power.
POWER_DIR      := $(CHECK_DIR)/power
POWER_NETLIST  ?= $(FINAL_SIGNOFF_DIR)/layout/final.v
POWER_CORNERS  := TT SS FF
POWER_BINDING  := SS
POWER_LIMIT    := 15
POWER_SCOPE    := katabatic_qrd_tb.dut
POWER_RUNS     := idle workload
POWER_FIGURES  ?= runs/idle_power_figures$(GRADE_SUFFIX).rst
BENCH_FILES    := $(SRAM_MODELS) tb/katabatic_qrd_tb.sv
BENCH_DATA     := $(wildcard tests/cases/*.hex)

power_spef    = $(FINAL_SIGNOFF_DIR)/parasitics/$(1).spef
POWER_SPEFS   := $(foreach corner,$(POWER_CORNERS),$(call power_spef,$(corner)))
POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(run).$(corner).power.rpt))

window_idle          := idle_start_ns idle_end_ns
window_workload      := sustained_start_ns sustained_end_ns
subcarriers_idle     := 0
subcarriers_workload := 400

# Commit of the checkout, marked when tracked files differ from it. The
# status runs without optional locks, so it never rewrites the index. The
# files that sign-off and these checks write themselves are left out, since
# a run rewrites them before its later steps ask.
RUN_OUTPUTS := runs/signoff.csv runs/idle_power_figures*.rst runs/idle_power_hierarchy*.rst \
               runs/loop_paths*.rpt doc/integration.rst
RUN_COMMIT = $(shell git rev-parse --short=7 HEAD 2>/dev/null)$(if \
    $(shell GIT_OPTIONAL_LOCKS=0 git status --porcelain --untracked-files=no -- . \
        $(foreach file,$(RUN_OUTPUTS),':(exclude)$(file)') 2>/dev/null), with local changes)

POWER_INPUT_STAMP := $(call content_stamp,$(POWER_DIR)/inputs.sha256, \
    $(POWER_NETLIST) $(POWER_SPEFS) $(BENCH_FILES) $(BENCH_DATA) tb/activity_window.sv, \
    $(POWER_NETLIST) $(POWER_SPEFS))
POWER_STAMP       := $(call content_stamp,$(POWER_DIR)/analysis.sha256, \
    scripts/window_power.tcl scripts/analysis_inputs.tcl flow/settings.tcl $(CONSTRAINT_FILES), \
    $(POWER_CORNERS))

$(POWER_DIR)/inputs: $(POWER_NETLIST) $(POWER_SPEFS) $(POWER_INPUT_STAMP)
	rm -rf $@ $@.new
	mkdir -p $@.new
	cp $(POWER_NETLIST) $@.new/netlist.v
	$(foreach corner,$(POWER_CORNERS),cp $(call power_spef,$(corner)) $@.new/$(corner).spef &&) true
	mv $@.new $@

$(POWER_DIR)/%.full.log: $(POWER_DIR)/inputs $(CELL_MODELS)
	$(call check_sim,katabatic_qrd_tb,$(CELL_MODELS) $</netlist.v $(BENCH_FILES),+test=$* $(BENCH_PERIOD),$@.run)
	grep -q "^BENCH PASS" $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.full.log $(ACTIVITY_MODELS) tb/activity_window.sv scripts/power_ratio.py \
                    tools/checks.mk
	window=$$($(PYTHON) scripts/power_ratio.py window $< $(window_$*)) && set -- $$window && \
	$(call activity_sim,katabatic_qrd_tb activity_window, \
	    $(ACTIVITY_MODELS) $(POWER_DIR)/inputs/netlist.v $(BENCH_FILES) tb/activity_window.sv, \
	    +test=$* $(BENCH_PERIOD) +window_start_ns=$$2 +window_end_ns=$$3,$(POWER_DIR)/$*.window.log,$@.run,$$1,$(POWER_SCOPE),$(TOP))
	$(PYTHON) scripts/power_ratio.py check-window $(POWER_DIR)/$*.window.log $< $(window_$*) \
	    --subcarriers $(subcarriers_$*)
	mv $@.run $@

# $(call window_power,RUN,CORNER,REPORT) computes the power of the window of
# RUN at CORNER.
window_power = $(LAYOUT_ENV) POWER_NETLIST=$(POWER_DIR)/inputs/netlist.v \
    POWER_SPEF=$(POWER_DIR)/inputs/$(2).spef POWER_SAIF=$(POWER_DIR)/$(1).saif \
    POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_REPORT=$(3).run POWER_CORNER=$(2) \
    $(PNR) scripts/window_power.tcl > $(3:.rpt=.log) 2>&1 || { tail -30 $(3:.rpt=.log); exit 1; }

$(POWER_DIR)/idle.%.power.rpt: $(POWER_DIR)/idle.saif $(POWER_STAMP)
	$(call window_power,idle,$*,$@)
	mv $@.run $@

$(POWER_DIR)/workload.%.power.rpt: $(POWER_DIR)/workload.saif $(POWER_STAMP)
	$(call window_power,workload,$*,$@)
	mv $@.run $@

# Power of every instance in both windows at the binding corner, then the
# idle window by block, clock tree and Vt in runs/, and both windows in the
# full report. The script fails when a table does not add up to the window's
# power report.
POWER_HIERARCHY        ?= runs/idle_power_hierarchy$(GRADE_SUFFIX).rst
POWER_HIERARCHY_REPORT := $(POWER_DIR)/idle.$(POWER_BINDING).hierarchy.rpt
POWER_HIERARCHY_STAMP  := $(call content_stamp,$(POWER_DIR)/hierarchy.sha256, \
    scripts/power_hierarchy.tcl scripts/analysis_inputs.tcl flow/settings.tcl $(CONSTRAINT_FILES), \
    $(POWER_BINDING))

instance_table = $(POWER_DIR)/$(1).$(POWER_BINDING).instances.tsv
master_table   = $(POWER_DIR)/$(1).$(POWER_BINDING).masters.tsv
power_report   = $(POWER_DIR)/$(1).$(POWER_BINDING).power.rpt

# $(call instance_power,RUN,TABLE) writes the power of every instance in the
# window of RUN at the binding corner.
instance_power = $(LAYOUT_ENV) POWER_NETLIST=$(POWER_DIR)/inputs/netlist.v \
    POWER_SPEF=$(POWER_DIR)/inputs/$(POWER_BINDING).spef POWER_SAIF=$(POWER_DIR)/$(1).saif \
    POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_CORNER=$(POWER_BINDING) \
    POWER_INSTANCES=$(2) POWER_MASTERS=$(2:.instances.tsv=.masters.tsv) \
    $(PNR) scripts/power_hierarchy.tcl > $(2:.tsv=.log) 2>&1 || { tail -30 $(2:.tsv=.log); exit 1; }

$(call instance_table,idle): $(POWER_DIR)/idle.saif $(POWER_HIERARCHY_STAMP)
	$(call instance_power,idle,$@)

$(call instance_table,workload): $(POWER_DIR)/workload.saif $(POWER_HIERARCHY_STAMP)
	$(call instance_power,workload,$@)

$(POWER_DIR)/hierarchy.verdict: $(foreach run,$(POWER_RUNS),$(call instance_table,$(run)) $(call power_report,$(run))) \
                                scripts/power_hierarchy.py
	rm -f $@
	$(PYTHON) scripts/power_hierarchy.py --netlist $(POWER_DIR)/inputs/netlist.v \
	    --instances $(call instance_table,idle) --masters $(call master_table,idle) \
	    --report $(call power_report,idle) --workload-instances $(call instance_table,workload) \
	    --workload-masters $(call master_table,workload) --workload-report $(call power_report,workload) \
	    --commit "$(RUN_COMMIT)" --signoff-dir $(FINAL_SIGNOFF_DIR) \
	    --output $(POWER_HIERARCHY_REPORT) --tables $(POWER_HIERARCHY)
	grep -h "POWER HIERARCHY" $(POWER_HIERARCHY_REPORT) > $@

.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).full.log $(POWER_DIR)/$(run).saif)

# The ratio and its figures go to power_ratio.txt and to the run records'
# tables whatever the verdict, so that a miss keeps its figure.
$(POWER_DIR)/verdict: $(POWER_REPORTS) scripts/power_ratio.py
	$(PYTHON) scripts/power_ratio.py ratio --run-dir $(POWER_DIR) \
	    --corners $(POWER_CORNERS) --binding $(POWER_BINDING) --limit $(POWER_LIMIT) \
	    --ratio-target $(POWER_RATIO_GOAL) --period-ns $(CONSTRAINT_PERIOD) \
	    $(if $(POWER_IDLE_MAX),--idle-max-mw $(POWER_IDLE_MAX)) \
	    $(if $(POWER_LEAKAGE_MAX),--leakage-max-mw $(POWER_LEAKAGE_MAX)) \
	    $(if $(POWER_FULL_MAX),--full-max-mw $(POWER_FULL_MAX)) \
	    --netlist $(POWER_DIR)/inputs/netlist.v --source "$(POWER_NETLIST) $(POWER_SPEFS)" \
	    --signoff-dir $(FINAL_SIGNOFF_DIR) --commit "$(RUN_COMMIT)" \
	    --idle-window $(subst $(space),$(comma),$(window_idle)) \
	    --workload-window $(subst $(space),$(comma),$(window_workload)) \
	    --output $(CHECK_DIR)/power_ratio.txt --figures $(POWER_FIGURES)
	grep -h "POWER RATIO\|POWER BUDGET" $(CHECK_DIR)/power_ratio.txt > $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: check_scan check_reset check_power checks
check_scan: $(CHECK_DIR)/scan_shift.txt
check_reset: $(CHECK_DIR)/reset_unknown.txt
check_power: $(POWER_DIR)/verdict $(POWER_DIR)/hierarchy.verdict
checks: check_scan check_reset check_power check_scan_idle check_reset_idle

clean::
	rm -rf $(CHECK_DIR)

# ============================================================================
# Loop paths and Vt share of the final layout
# ============================================================================
# Timed at SS on the parasitics of the last whole sign-off run. The loop
# report and the worst path of each unit go to runs/ with the commit and the
# run that made them, and the report is then checked unit by unit.
FINAL_DATABASE   ?= $(PNR_DIR)/eco.odb
FINAL_SS_SPEF    := $(FINAL_SIGNOFF_DIR)/parasitics/SS.spef
FINAL_REPORT_DIR ?= $(PNR_DIR)/reports
LOOP_REPORT      ?= runs/loop_paths$(GRADE_SUFFIX).rpt
LOOP_WORST       ?= runs/loop_paths_worst$(GRADE_SUFFIX).rpt

$(FINAL_REPORT_DIR)/loop_paths.verdict: $(FINAL_DATABASE) $(FINAL_SS_SPEF) flow/final_reports.tcl \
                                        flow/settings.tcl scripts/analysis_inputs.tcl scripts/loop_paths.py
	mkdir -p $(FINAL_REPORT_DIR)
	$(LAYOUT_ENV) FINAL_STAGE=$(basename $(notdir $(FINAL_DATABASE))) FINAL_DATABASE=$(FINAL_DATABASE) \
	    FINAL_SPEF=$(FINAL_SS_SPEF) FINAL_SIGNOFF_DIR=$(FINAL_SIGNOFF_DIR) FINAL_COMMIT="$(RUN_COMMIT)" \
	    FINAL_REPORT_DIR=$(FINAL_REPORT_DIR) LOOP_REPORT=$(LOOP_REPORT) LOOP_WORST=$(LOOP_WORST) \
	    $(PNR) flow/final_reports.tcl > $(FINAL_REPORT_DIR)/final_reports.log 2>&1 \
	    || { tail -20 $(FINAL_REPORT_DIR)/final_reports.log; exit 1; }
	$(PYTHON) scripts/loop_paths.py $(LOOP_REPORT) --units $(NUM_UNITS) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	cat $@ $(FINAL_REPORT_DIR)/$(basename $(notdir $(FINAL_DATABASE)))_vt_share.rpt

.PHONY: final_reports
final_reports: $(FINAL_REPORT_DIR)/loop_paths.verdict

# ============================================================================
# Scan enable paths
# ============================================================================
# Every path from scan_en in shift mode, at SS and FF, on the database and
# parasitics of the last whole sign-off run: the count of endpoints and the
# worst setup and hold slack. Sign-off judges the same paths, and this
# report only names them. The sign-off database is OpenROAD's own, so
# OpenROAD reads it.
SCAN_ENABLE_REPORT ?= runs/scan_enable_paths$(GRADE_SUFFIX).rpt

.PHONY: scan_enable_paths
scan_enable_paths:
	mkdir -p $(FINAL_REPORT_DIR)
	$(foreach corner,slow fast,$(LAYOUT_ENV) SCAN_ENABLE_CORNER=$(corner) FINAL_SIGNOFF_DIR=$(FINAL_SIGNOFF_DIR) \
	    SCAN_ENABLE_REPORT=$(FINAL_REPORT_DIR)/scan_enable_$(corner).rpt \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/scan_enable_paths.tcl \
	    > $(FINAL_REPORT_DIR)/scan_enable_$(corner).log 2>&1 || { tail -20 $(FINAL_REPORT_DIR)/scan_enable_$(corner).log; exit 1; };)
	{ echo "# Generated by flow/scan_enable_paths.tcl (make scan_enable_paths). Do not edit."; \
	  echo "# commit $(RUN_COMMIT), sign-off run $(FINAL_SIGNOFF_DIR), shift constraints with 5% OCV"; \
	  cat $(FINAL_REPORT_DIR)/scan_enable_slow.rpt $(FINAL_REPORT_DIR)/scan_enable_fast.rpt; } > $(SCAN_ENABLE_REPORT)
	cat $(SCAN_ENABLE_REPORT)

# ============================================================================
# Cell area by block
# ============================================================================
# The scan-inserted netlist beside the routed one, by block and by cell
# class, with the same figures one a line in area_report.tsv for comparisons
# between runs. The report names the run that it comes from.
AREA_RUN   ?= layout of commit $(RUN_COMMIT)
AREA_TABLE := $(PNR_DIR)/area_report.tsv
AREA_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
AREA_STAMP := $(call content_stamp,$(PNR_DIR)/area_report.sha256, \
    scripts/check_floorplan.py flow/settings.tcl $(AREA_LEFS))

$(PNR_DIR)/area_report.rst: $(PNR_DIR)/scan_stitch.def $(PNR_DIR)/eco.def scripts/area_report.py $(AREA_STAMP)
	$(PYTHON) scripts/area_report.py --scan-def $(PNR_DIR)/scan_stitch.def --routed-def $(PNR_DIR)/eco.def \
	    --flow-home $(FLOW_HOME) --run "$(AREA_RUN)" --output $@.new --tsv $(AREA_TABLE).new \
	    > $(PNR_DIR)/area_report.log || { cat $(PNR_DIR)/area_report.log; exit 1; }
	mv $(AREA_TABLE).new $(AREA_TABLE)
	mv $@.new $@
	cat $(PNR_DIR)/area_report.log

.PHONY: area_report
area_report: $(PNR_DIR)/area_report.rst

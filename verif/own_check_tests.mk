# ============================================================================
# own_check_tests.mk  The project's own checks fed bad inputs
# ============================================================================
# Needs the variables of flow/stages.mk and flow/checks.mk, so it is included
# after them. Every input is read only. A test marked fail must end in a
# failure of its check with the message given. A test marked pass must pass.

OWN_TEST_DIR         := $(BUILD)/own_check_tests
OWN_TEST_GRADE       ?= katabatic_qrd
OWN_TEST_OTHER_GRADE ?= katabatic_qrd_1g2
OWN_TEST_PNR_DIR     ?= $(PNR_DIR)
OWN_TEST_DATABASE    ?= $(OWN_TEST_PNR_DIR)/eco.odb
OWN_TEST_HANDOFF_DIR ?= $(HANDOFF_DIR)
OWN_TEST_LEF         ?= $(OWN_TEST_HANDOFF_DIR)/$(TOP).lef
OWN_TEST_SIGNOFF_DIR ?= $(HANDOFF_SIGNOFF)
OWN_TEST_POWER_DIR   ?= $(POWER_DIR)
OWN_TEST_PENDING     ?= signoff/pending

# The bench of the power folder runs clk at the period of the 1.0 GHz grade.
OWN_TEST_BENCH_PERIOD_NS ?= $(call clock_period_ns,constraints/func.sdc)
OWN_TEST_OTHER_PERIOD_NS ?= $(call clock_period_ns,constraints/func_1g2.sdc)

OWN_TEST_INPUTS = $(OWN_TEST_LEF) $(OWN_TEST_PIN_REFERENCE_LEF) $(OWN_TEST_PIN_DERIVATIVE_LEF) $(OWN_TEST_DATABASE) \
    $(OWN_TEST_CONFIGURATION_POWER) \
    $(addprefix $(OWN_TEST_PNR_DIR)/,placed.def scan_stitch.def scan_chains.tsv eco.def eco.gds) \
    $(OWN_TEST_HANDOFF_DIR)/readback $(OWN_TEST_SIGNOFF_DIR)/report.json \
    $(addprefix $(OWN_TEST_POWER_DIR)/,inputs/netlist.v idle.saif workload.saif) $(OWN_TEST_PENDING)

own_test_work = $(OWN_TEST_DIR)/$*

# ============================================================================
# Abstract comparison
# ============================================================================
own_test_expect_lef_pin_moved  := fail
own_test_feed_lef_pin_moved    := a copy of the hand-off LEF with pin ch_data[0] one M4 track (0.048 um) north
own_test_message_lef_pin_moved := difference: pin ch_data[0]: shapes differ
own_test_run_lef_pin_moved      = $(PYTHON) verif/move_lef_pin.py --input $(OWN_TEST_LEF) \
        --output $(own_test_work)/moved.lef --pin 'ch_data[0]' --dy 0.048 && \
    $(PYTHON) scripts/compare_lef.py --reference $(OWN_TEST_LEF) --candidate $(own_test_work)/moved.lef

own_test_expect_lef_copy  := pass
own_test_feed_lef_copy    := a byte copy of the hand-off LEF
own_test_message_lef_copy := LEF PASS
own_test_run_lef_copy      = cp $(OWN_TEST_LEF) $(own_test_work)/copy.lef && \
    $(PYTHON) scripts/compare_lef.py --reference $(OWN_TEST_LEF) --candidate $(own_test_work)/copy.lef

# A configuration with an outline of its own keeps only the pins' names,
# direction, use, layers and sides. The pin placer does not place buses in
# bit order, so the hand-off LEF itself fails the bus order check.
own_test_expect_lef_side_moved  := fail
own_test_feed_lef_side_moved    := a copy of the hand-off LEF with pin ch_data[0] moved to the east edge, sides compared
own_test_message_lef_side_moved := difference: pin ch_data[0]: side west in the reference, east in the candidate
own_test_run_lef_side_moved      = $(PYTHON) verif/move_lef_pin.py --input $(OWN_TEST_LEF) \
        --output $(own_test_work)/moved.lef --pin 'ch_data[0]' --to-edge east && \
    $(PYTHON) scripts/compare_lef.py --sides --reference $(OWN_TEST_LEF) --candidate $(own_test_work)/moved.lef

own_test_expect_lef_side_copy  := pass
own_test_feed_lef_side_copy    := a byte copy of the hand-off LEF, sides compared
own_test_message_lef_side_copy := pins with direction, use, layers
own_test_run_lef_side_copy      = cp $(OWN_TEST_LEF) $(own_test_work)/copy.lef && \
    $(PYTHON) scripts/compare_lef.py --sides --reference $(OWN_TEST_LEF) --candidate $(own_test_work)/copy.lef

own_test_expect_lef_bus_order  := fail
own_test_feed_lef_bus_order    := the hand-off LEF, whose buses the pin placer placed, held to bit order along its edges
own_test_message_lef_bus_order := difference: bus ch_data: bits out of order along the west edge
own_test_run_lef_bus_order      = cp $(OWN_TEST_LEF) $(own_test_work)/copy.lef && \
    $(PYTHON) scripts/compare_lef.py --sides --bus-order --reference $(OWN_TEST_LEF) --candidate $(own_test_work)/copy.lef

# The derivative's hand-off abstract against the 1.0 GHz grade's, through
# the make target that compares the shipped files. The existing side tests
# compare one abstract with a copy of itself.
OWN_TEST_PIN_REFERENCE_LEF  ?= $(firstword $(HANDOFF_PIN_LEFS))
OWN_TEST_PIN_DERIVATIVE_LEF ?= $(lastword $(HANDOFF_PIN_LEFS))

own_compare_handoff_pins = $(MAKE) --no-print-directory compare_handoff_pins \
    HANDOFF_PIN_LEFS="$(OWN_TEST_PIN_REFERENCE_LEF) $(1)"

own_test_expect_handoff_pins_side_moved  := fail
own_test_feed_handoff_pins_side_moved    := a copy of the derivative's hand-off LEF with pin ch_data[0] moved to the east edge, against the 1.0 GHz grade's
own_test_message_handoff_pins_side_moved := difference: pin ch_data[0]: side west in the reference, east in the candidate
own_test_run_handoff_pins_side_moved      = $(PYTHON) verif/move_lef_pin.py --input $(OWN_TEST_PIN_DERIVATIVE_LEF) \
        --output $(own_test_work)/moved.lef --pin 'ch_data[0]' --to-edge east && \
    $(call own_compare_handoff_pins,$(own_test_work)/moved.lef)

own_test_expect_handoff_pins_copy  := pass
own_test_feed_handoff_pins_copy    := a byte copy of the derivative's hand-off LEF, against the 1.0 GHz grade's
own_test_message_handoff_pins_copy := buses of the candidate in bit order compared, all equal
own_test_run_handoff_pins_copy      = cp $(OWN_TEST_PIN_DERIVATIVE_LEF) $(own_test_work)/copy.lef && \
    $(call own_compare_handoff_pins,$(own_test_work)/copy.lef)

# ============================================================================
# Configuration table
# ============================================================================
# Each test builds a configuration folder of its own that links the
# derivative's sign-off run and hand-off views and holds its own copy of the
# power check's report. The table is printed, not written into the notes.
OWN_TEST_CONFIGURATION_BUILD ?= $(shell sed -n 's/^GRADE_BUILD *:= *//p' grades/$(firstword $(DERIVATIVES)).mk)
OWN_TEST_CONFIGURATION_POWER  = $(OWN_TEST_CONFIGURATION_BUILD)/checks/power_ratio.txt

own_configuration_folder = mkdir -p $(own_test_work)/build/checks && \
    ln -s $(abspath $(OWN_TEST_CONFIGURATION_BUILD))/signoff $(own_test_work)/build/signoff && \
    ln -s $(abspath $(OWN_TEST_CONFIGURATION_BUILD))/handoff $(own_test_work)/build/handoff
own_configuration_table  = $(PYTHON) scripts/configuration_table.py --slot-us $(SLOT_US) --window-us $(SLOT_WINDOW_US) \
    --carrier-subcarriers $(CARRIER_SUBCARRIERS) \
    --configuration $(firstword $(DERIVATIVES)) "$(configuration_title_$(firstword $(DERIVATIVES)))" $(own_test_work)/build

own_test_expect_configuration_unparsed  := fail
own_test_feed_configuration_unparsed    := the derivative's power check report with one line added that has no known form
own_test_message_configuration_unparsed := unparsed line
own_test_run_configuration_unparsed      = $(own_configuration_folder) && \
    { cat $(OWN_TEST_CONFIGURATION_POWER); echo "SS      idle         no figures"; } > $(own_test_work)/build/checks/power_ratio.txt && \
    $(own_configuration_table)

own_test_expect_configuration_missing  := fail
own_test_feed_configuration_missing    := the derivative's release outputs without the power check report
own_test_message_configuration_missing := power_ratio.txt is missing or empty
own_test_run_configuration_missing      = $(own_configuration_folder) && $(own_configuration_table)

own_test_expect_configuration_copy  := pass
own_test_feed_configuration_copy    := the derivative's release outputs with a byte copy of the power check report
own_test_message_configuration_copy := CONFIGURATION TABLE PASS
own_test_run_configuration_copy      = $(own_configuration_folder) && \
    cp $(OWN_TEST_CONFIGURATION_POWER) $(own_test_work)/build/checks/power_ratio.txt && $(own_configuration_table)

# ============================================================================
# Bench clock of the power windows
# ============================================================================
own_power_ratio = $(PYTHON) scripts/power_ratio.py ratio --run-dir $(OWN_TEST_POWER_DIR) \
    --corners $(POWER_CORNERS) --binding $(POWER_BINDING) --limit $(POWER_LIMIT) --ratio-target $(POWER_RATIO_GOAL) \
    --netlist $(OWN_TEST_POWER_DIR)/inputs/netlist.v --source $(OWN_TEST_POWER_DIR)/inputs \
    --signoff-dir $(OWN_TEST_SIGNOFF_DIR) --commit "$(RUN_COMMIT)" \
    --idle-window $(subst $(space),$(comma),$(window_idle)) \
    --workload-window $(subst $(space),$(comma),$(window_workload)) --output $(own_test_work)/power_ratio.txt

own_test_expect_power_other_period  := fail
own_test_feed_power_other_period    := power windows of a $(OWN_TEST_BENCH_PERIOD_NS) ns bench, judged at the 1.2 GHz period of $(OWN_TEST_OTHER_PERIOD_NS) ns
own_test_message_power_other_period := the bench clock is more than 1% off the grade period
own_test_run_power_other_period      = $(own_power_ratio) --period-ns $(OWN_TEST_OTHER_PERIOD_NS)

own_test_expect_power_bench_period  := pass
own_test_feed_power_bench_period    := the same windows at the bench period of $(OWN_TEST_BENCH_PERIOD_NS) ns, no absolute budget given
own_test_message_power_bench_period := POWER RATIO PASS
own_test_run_power_bench_period      = $(own_power_ratio) --period-ns $(OWN_TEST_BENCH_PERIOD_NS)

# ============================================================================
# SLVT cap
# ============================================================================
own_test_expect_slvt_over_cap  := fail
own_test_feed_slvt_over_cap    := the layout with cells swapped in memory to their SLVT twins up to 30% of the cells
own_test_message_slvt_over_cap := SLVT share over the cap
own_test_run_slvt_over_cap      = $(LAYOUT_ENV) VT_DATABASE=$(OWN_TEST_DATABASE) VT_STAGE=swapped \
    VT_REPORT_DIR=$(own_test_work) $(PNR) verif/vt_share_swap.tcl

own_test_expect_slvt_alone  := pass
own_test_feed_slvt_alone    := the layout as it is, with the Vt share check run alone on it
own_test_message_slvt_alone := cap 28.0 %: PASS
own_test_run_slvt_alone      = $(LAYOUT_ENV) VT_DATABASE=$(OWN_TEST_DATABASE) VT_STAGE=alone \
    VT_REPORT_DIR=$(own_test_work) $(PNR) flow/vt_share.tcl

# ============================================================================
# Pending rows by grade
# ============================================================================
# Each test writes its own pending file. The outline is frozen, so a row for
# it can only be stale. The checks read the configuration's own outline and
# layout settings, as in the flow.
own_pending = $(own_test_work)/pending

own_check_floorplan = $(SETTINGS_ENV) $(PYTHON) scripts/check_floorplan.py --pnr-dir $(OWN_TEST_PNR_DIR) --flow-home $(FLOW_HOME) \
    --pending $(own_pending)

own_test_expect_floorplan_stale_row  := fail
own_test_feed_floorplan_stale_row    := a row $(OWN_TEST_GRADE).floorplan.frozen_outline for a frozen outline
own_test_message_floorplan_stale_row := its pending row $(OWN_TEST_GRADE).floorplan.frozen_outline is stale
own_test_run_floorplan_stale_row      = echo "$(OWN_TEST_GRADE).floorplan.frozen_outline  test row" > $(own_pending) && \
    $(own_check_floorplan) --grade $(OWN_TEST_GRADE)

own_test_expect_floorplan_other_grade  := pass
own_test_feed_floorplan_other_grade    := the same row under $(OWN_TEST_OTHER_GRADE), checked for $(OWN_TEST_GRADE)
own_test_message_floorplan_other_grade := Grade $(OWN_TEST_GRADE), pending rows none
own_test_run_floorplan_other_grade      = echo "$(OWN_TEST_OTHER_GRADE).floorplan.frozen_outline  test row" > $(own_pending) && \
    $(own_check_floorplan) --grade $(OWN_TEST_GRADE)

own_test_expect_floorplan_report  := pass
own_test_feed_floorplan_report    := no pending row, utilization reported only
own_test_message_floorplan_report := REPORT utilization
own_test_run_floorplan_report      = : > $(own_pending) && \
    $(own_check_floorplan) --grade $(OWN_TEST_OTHER_GRADE) --utilization report

own_test_expect_floorplan_report_row  := fail
own_test_feed_floorplan_report_row    := a row $(OWN_TEST_OTHER_GRADE).floorplan.utilization, utilization reported only
own_test_message_floorplan_report_row := reported only, so its pending row $(OWN_TEST_OTHER_GRADE).floorplan.utilization is stale
own_test_run_floorplan_report_row      = echo "$(OWN_TEST_OTHER_GRADE).floorplan.utilization  test row" > $(own_pending) && \
    $(own_check_floorplan) --grade $(OWN_TEST_OTHER_GRADE) --utilization report

own_test_expect_spares_stale_row  := fail
own_test_feed_spares_stale_row    := a row $(OWN_TEST_GRADE).floorplan.spare_mix for the routed spare groups
own_test_message_spares_stale_row := its pending row $(OWN_TEST_GRADE).floorplan.spare_mix is stale
own_test_run_spares_stale_row      = echo "$(OWN_TEST_GRADE).floorplan.spare_mix  test row" > $(own_pending) && \
    $(SETTINGS_ENV) $(PYTHON) scripts/check_spares.py --def $(OWN_TEST_PNR_DIR)/eco.def --flow-home $(FLOW_HOME) \
        --pending $(own_pending) --grade $(OWN_TEST_GRADE)

# The hand-off tests start from the project's pending file, whose rows the
# views must meet.
own_check_handoff = $(SETTINGS_ENV) $(PYTHON_EXE) scripts/handoff_check.py check --views $(OWN_TEST_HANDOFF_DIR) \
    --readback $(OWN_TEST_HANDOFF_DIR)/readback --signoff $(OWN_TEST_SIGNOFF_DIR) \
    --def $(OWN_TEST_PNR_DIR)/eco.def --gds $(OWN_TEST_PNR_DIR)/eco.gds --settings flow/settings.tcl \
    --pending $(own_pending) --grade $(OWN_TEST_GRADE)

own_test_expect_handoff_stale_row  := fail
own_test_feed_handoff_stale_row    := the pending file with a row $(OWN_TEST_GRADE).handoff.sdc_slack added, no slack off sign-off
own_test_message_handoff_stale_row := the pending row $(OWN_TEST_GRADE).handoff.sdc_slack is stale
own_test_run_handoff_stale_row      = { cat $(OWN_TEST_PENDING); echo "$(OWN_TEST_GRADE).handoff.sdc_slack  test row"; } \
    > $(own_pending) && $(own_check_handoff)

own_test_expect_handoff_other_grade  := pass
own_test_feed_handoff_other_grade    := the pending file with a row $(OWN_TEST_OTHER_GRADE).handoff.sdc_slack added
own_test_message_handoff_other_grade := HANDOFF CHECK
own_test_run_handoff_other_grade      = { cat $(OWN_TEST_PENDING); echo "$(OWN_TEST_OTHER_GRADE).handoff.sdc_slack  test row"; } \
    > $(own_pending) && $(own_check_handoff)

# ============================================================================
# Scan shift window
# ============================================================================
# The power folder holds a copy of the final netlist that sign-off checked,
# whose chains are those of the layout's chain table. The cell wrappers are
# written afresh into each test's folder.
own_scan_window  = $(call scan_window,$(OWN_TEST_PNR_DIR)/scan_chains.tsv)
own_scan_short   = $(shell echo $$(( $(own_scan_window) - 1 )))
own_scan_netlist = $(OWN_TEST_POWER_DIR)/inputs/netlist.v

# $(call own_scan_shift,WINDOW) shifts the final netlist in WINDOW cycles and
# judges the log as the scan check does.
own_scan_shift = $(PYTHON) scripts/cell_models.py --models $(KIT_CELL_MODELS) \
        --output $(own_test_work)/cell_flavours.v && \
    $(call check_sim,scan_shift_window_tb,$(KIT_CELL_MODELS) $(own_test_work)/cell_flavours.v $(SRAM_MODELS) \
        $(own_scan_netlist) verif/scan_shift_window_tb.sv,+shift_cycles=$(1),$(own_test_work)/shift.log) && \
    $(PYTHON) scripts/scan_chains.py --netlist $(own_scan_netlist) --chain-list $(OWN_TEST_PNR_DIR)/scan_chains.tsv \
        --simulation $(own_test_work)/shift.log

own_test_expect_scan_window_short  := fail
own_test_feed_scan_window_short     = the final netlist shifted in $(own_scan_short) cycles, one short of the window of $(own_scan_window) for the longest chain of the chain table
own_test_message_scan_window_short := chains failed the shift in a window of
own_test_run_scan_window_short      = $(call own_scan_shift,$(own_scan_short))

own_test_expect_scan_window_table  := pass
own_test_feed_scan_window_table     = the final netlist shifted in the window of $(own_scan_window) cycles that the chain table gives
own_test_message_scan_window_table := SCAN CHAINS PASS
own_test_run_scan_window_table      = $(call own_scan_shift,$(own_scan_window))

# ============================================================================
# Released netlists
# ============================================================================
# The hash comparison with the 1.0 GHz grade's hash changed in its first
# digit. Every configuration's netlist is built when this runs.
own_test_expect_netlist_hash  := fail
own_test_feed_netlist_hash    := a copy of the release 1.4 hash table with the 1.0 GHz grade's hash changed in its first digit
own_test_message_netlist_hash := NETLIST FAIL  katabatic_qrd:
own_test_run_netlist_hash      = awk '$$2 == "katabatic_qrd" {$$1 = ($$1 ~ /^0/ ? "1" : "0") substr($$1, 2)} {print}' \
        $(RELEASE_NETLISTS) > $(own_test_work)/hashes && \
    $(MAKE) --no-print-directory check_release_netlists RELEASE_NETLISTS=$(own_test_work)/hashes

# The same with the derivative's hash of its RTL freeze changed
own_test_expect_netlist_hash_4c  := fail
own_test_feed_netlist_hash_4c    := a copy of the hash table with the derivative's hash changed in its first digit
own_test_message_netlist_hash_4c := NETLIST FAIL  katabatic_qrd_4c:
own_test_run_netlist_hash_4c      = awk '$$2 == "katabatic_qrd_4c" {$$1 = ($$1 ~ /^0/ ? "1" : "0") substr($$1, 2)} {print}' \
        $(RELEASE_NETLISTS) > $(own_test_work)/hashes && \
    $(MAKE) --no-print-directory check_release_netlists RELEASE_NETLISTS=$(own_test_work)/hashes

# ============================================================================
# Supply tie
# ============================================================================
own_check_supply_tie = $(SETTINGS_ENV) $(PYTHON) scripts/supply_tie.py check --settings flow/settings.tcl --lef

own_test_expect_supply_tie_lifted  := fail
own_test_feed_supply_tie_lifted    := a copy of the hand-off LEF with the supply pins on M9 and an obstruction on M8
own_test_message_supply_tie_lifted := expected M7 alone
own_test_run_supply_tie_lifted      = $(PYTHON) verif/lift_supply_pins.py --input $(OWN_TEST_LEF) \
        --output $(own_test_work)/lifted.lef --layer M9 --obstruct M8 && \
    $(own_check_supply_tie) $(own_test_work)/lifted.lef

own_test_expect_supply_tie_copy  := pass
own_test_feed_supply_tie_copy    := a byte copy of the hand-off LEF
own_test_message_supply_tie_copy := SUPPLY TIE PASS
own_test_run_supply_tie_copy      = cp $(OWN_TEST_LEF) $(own_test_work)/copy.lef && \
    $(own_check_supply_tie) $(own_test_work)/copy.lef

OWN_TEST_NAMES := lef_pin_moved lef_copy lef_side_moved lef_side_copy lef_bus_order \
                  handoff_pins_side_moved handoff_pins_copy \
                  configuration_unparsed configuration_missing configuration_copy \
                  power_other_period power_bench_period slvt_over_cap slvt_alone \
                  floorplan_stale_row floorplan_other_grade floorplan_report floorplan_report_row \
                  spares_stale_row handoff_stale_row handoff_other_grade scan_window_short scan_window_table \
                  netlist_hash netlist_hash_4c supply_tie_lifted supply_tie_copy

# ============================================================================
# Runner
# ============================================================================
.PHONY: own_check_inputs own_check_tests

own_check_inputs:
	@for input in $(OWN_TEST_INPUTS); do \
	    [ -e $$input ] || { echo "own check tests: no $$input"; exit 1; }; \
	done

# Every test runs on each call, because its inputs may be another build's.
$(OWN_TEST_DIR)/%.result: own_check_inputs
	@[ -n "$(own_test_expect_$*)" ] || { echo "$*: no such own check test"; exit 1; }
	@rm -rf $(own_test_work) $@
	@mkdir -p $(own_test_work)
	@echo "$*: feeds $(own_test_feed_$*), must $(own_test_expect_$*)"
	@log=$(own_test_work).log; \
	if ( $(own_test_run_$*) ) > $$log 2>&1; then result=pass; else result=fail; fi; \
	if [ "$$result" != "$(own_test_expect_$*)" ]; then \
	    tail -20 $$log; echo "$*: the check gave $$result, must $(own_test_expect_$*)"; exit 1; \
	fi; \
	grep -qF -- '$(own_test_message_$*)' $$log || \
	    { tail -20 $$log; echo "$*: no '$(own_test_message_$*)' in $$log"; exit 1; }; \
	echo "$* $$(echo $$result | tr a-z A-Z) as it must, on $(own_test_feed_$*): $$(grep -hF -- '$(own_test_message_$*)' $$log | head -1 | cut -c1-240)" > $@
	@cat $@

own_check_tests: $(addprefix $(OWN_TEST_DIR)/,$(addsuffix .result,$(OWN_TEST_NAMES)))
	cat $^ > $(OWN_TEST_DIR)/summary.txt

clean::
	rm -rf $(OWN_TEST_DIR)

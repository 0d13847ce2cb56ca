# ============================================================================
# clock_ctrl.mk  CLOCK_CTRL benches on the RTL and the layout netlist
# ============================================================================
# Needs the simulator runs of tools/checks.mk and the cell models of
# flow/checks.mk.

CLOCK_CTRL_DIR ?= $(VERIF_DIR)/clock_ctrl

# ============================================================================
# CLOCK_CTRL bench on the RTL
# ============================================================================
# The cases count gated clock edges inside the block by hierarchical name,
# which sign-off's mutant and netlist builds cannot compile, so they run here
# in the four-state simulator. CLOCK_CTRL_BENCH_RTL and CLOCK_CTRL_BENCH_DIR
# let the same runs take another copy of the RTL, such as one without
# CLOCK_CTRL, on which every run must fail.
CLOCK_CTRL_BENCH_DIR   ?= $(CLOCK_CTRL_DIR)/bench
CLOCK_CTRL_BENCH_RTL   ?= $(RTL_FILES)
CLOCK_CTRL_BENCH_RUNS  := clock_ctrl_access clock_ctrl_reset override_workload override_idle
CLOCK_CTRL_BENCH_FILES  = $(CELL_MODELS) $(CLOCK_CTRL_BENCH_RTL) $(SRAM_MODELS) verif/clock_ctrl_tb.sv
CLOCK_CTRL_BENCH_LOGS  := $(addprefix $(CLOCK_CTRL_BENCH_DIR)/,$(addsuffix .log,$(CLOCK_CTRL_BENCH_RUNS)))
CLOCK_CTRL_BENCH_STAMP := $(call content_stamp,$(CLOCK_CTRL_BENCH_DIR)/inputs.sha256, \
    $(wildcard $(CLOCK_CTRL_BENCH_RTL)) $(SRAM_MODELS) verif/clock_ctrl_tb.sv $(BENCH_DATA) \
    $(KIT_CELL_MODELS), $(CLOCK_CTRL_BENCH_RTL))

$(CLOCK_CTRL_BENCH_DIR)/%.log: $(CLOCK_CTRL_BENCH_RTL) $(CLOCK_CTRL_BENCH_STAMP) $(CELL_MODELS)
	$(call check_sim,katabatic_qrd_clock_ctrl_tb,$(CLOCK_CTRL_BENCH_FILES),-G LANES=$(NUM_UNITS) +test=$* $(BENCH_PERIOD),$@.run)
	grep -q "^BENCH PASS$$" $@.run && ! grep -q "BENCH FAIL" $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

$(CLOCK_CTRL_BENCH_DIR)/summary.txt: $(CLOCK_CTRL_BENCH_LOGS)
	for run in $(CLOCK_CTRL_BENCH_RUNS); do \
	    printf "%-18s %s\n" $$run "$$(grep -h "^BENCH" $(CLOCK_CTRL_BENCH_DIR)/$$run.log)"; \
	done > $@
	cat $@

# ============================================================================
# Scan shift with CG_DISABLE at 0 and 1
# ============================================================================
# CLOCK_CTRL is written and read back in functional mode, then every chain
# is shifted, once with CG_DISABLE at 0 and once at 1, on a copy of the
# latest netlist.
OVERRIDE_NETLIST ?= $(CHECK_NETLIST)
OVERRIDE_CHAINS  ?= $(SCAN_CHAINS)

SCAN_OVERRIDE_DIR    := $(CLOCK_CTRL_DIR)/scan_override
SCAN_OVERRIDE_VALUES := 0 1
SCAN_OVERRIDE_LOGS   := $(addprefix $(SCAN_OVERRIDE_DIR)/clock_ctrl_,$(addsuffix .log,$(SCAN_OVERRIDE_VALUES)))
SCAN_OVERRIDE_STAMP  := $(call content_stamp,$(SCAN_OVERRIDE_DIR)/inputs.sha256, \
    $(OVERRIDE_NETLIST) $(OVERRIDE_CHAINS) scripts/chain_table.py scripts/scan_chains.py, \
    $(OVERRIDE_NETLIST) $(OVERRIDE_CHAINS))

$(SCAN_OVERRIDE_DIR)/inputs: $(OVERRIDE_NETLIST) $(OVERRIDE_CHAINS) $(SCAN_OVERRIDE_STAMP)
	rm -rf $@ $@.new
	mkdir -p $@.new
	cp $(OVERRIDE_NETLIST) $@.new/netlist.v
	cp $(OVERRIDE_CHAINS) $@.new/chains.tsv
	echo "$(OVERRIDE_NETLIST) $(OVERRIDE_CHAINS)" > $@.new/source
	$(PYTHON) scripts/chain_table.py --netlist $@.new/netlist.v --chain-list $@.new/chains.tsv \
	    --output $@.new/scan_chain_table.sv
	mv $@.new $@

$(SCAN_OVERRIDE_DIR)/clock_ctrl_%.log: $(SCAN_OVERRIDE_DIR)/inputs $(CELL_MODELS) $(SRAM_MODELS) \
                                       verif/scan_override_tb.sv
	$(call check_sim,scan_override_tb, \
	    $(CELL_MODELS) $(SRAM_MODELS) $</netlist.v $</scan_chain_table.sv verif/scan_override_tb.sv, \
	    +clock_ctrl=$* $(BENCH_PERIOD),$@.run)
	grep -q "^SCANOVERRIDE PASS" $@.run || { grep -h "^SCANOVERRIDE" $@.run | grep -v " mismatches 0 "; exit 1; }
	mv $@.run $@

$(SCAN_OVERRIDE_DIR)/result.txt: $(SCAN_OVERRIDE_LOGS)
	{ echo "Copy of $$(cat $(SCAN_OVERRIDE_DIR)/inputs/source)"; \
	  for value in $(SCAN_OVERRIDE_VALUES); do \
	      printf "CLOCK_CTRL %s  %s\n" $$value "$$(grep -h "^SCANOVERRIDE \(PASS\|FAIL\)" $(SCAN_OVERRIDE_DIR)/clock_ctrl_$$value.log)"; \
	  done; } > $@
	cat $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: bench_clock_ctrl check_scan_override
bench_clock_ctrl: $(CLOCK_CTRL_BENCH_DIR)/summary.txt
check_scan_override: $(SCAN_OVERRIDE_DIR)/result.txt

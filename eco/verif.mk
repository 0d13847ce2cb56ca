# ============================================================================
# verif.mk  CLOCK_CTRL benches on the patched copy and the ECO netlist
# ============================================================================
# Needs the patched copy of eco/sources.mk, the simulator runs of
# tools/checks.mk and the cell models of flow/checks.mk.

ECO_VERIF_DIR ?= $(ECO_DIR)/verif

# ============================================================================
# CLOCK_CTRL bench on the patched RTL
# ============================================================================
# The four-state runs of the bench that sign-off of the ECO also runs in
# Verilator. CLOCK_CTRL_BENCH_RTL and CLOCK_CTRL_BENCH_DIR let the same runs
# take another copy of the RTL, such as the unpatched one, on which every run
# must fail.
CLOCK_CTRL_BENCH_DIR   ?= $(ECO_VERIF_DIR)/clock_ctrl
CLOCK_CTRL_BENCH_RTL   ?= $(ECO_RTL_FILES)
CLOCK_CTRL_BENCH_RUNS  := clock_ctrl_access clock_ctrl_reset override_workload override_idle
CLOCK_CTRL_BENCH_FILES  = $(CELL_MODELS) $(CLOCK_CTRL_BENCH_RTL) $(SRAM_MODELS) eco/verif/clock_ctrl_tb.sv
CLOCK_CTRL_BENCH_LOGS  := $(addprefix $(CLOCK_CTRL_BENCH_DIR)/,$(addsuffix .log,$(CLOCK_CTRL_BENCH_RUNS)))
CLOCK_CTRL_BENCH_STAMP := $(call content_stamp,$(CLOCK_CTRL_BENCH_DIR)/inputs.sha256, \
    $(wildcard $(CLOCK_CTRL_BENCH_RTL)) $(SRAM_MODELS) eco/verif/clock_ctrl_tb.sv $(BENCH_DATA) \
    $(KIT_CELL_MODELS), $(CLOCK_CTRL_BENCH_RTL))

$(CLOCK_CTRL_BENCH_DIR)/%.log: $(CLOCK_CTRL_BENCH_RTL) $(CLOCK_CTRL_BENCH_STAMP) $(CELL_MODELS)
	$(call check_sim,katabatic_qrd_clock_ctrl_tb,$(CLOCK_CTRL_BENCH_FILES),+test=$*,$@.run)
	grep -q "^BENCH PASS$$" $@.run && ! grep -q "BENCH FAIL" $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

$(CLOCK_CTRL_BENCH_DIR)/summary.txt: $(CLOCK_CTRL_BENCH_LOGS)
	for run in $(CLOCK_CTRL_BENCH_RUNS); do \
	    printf "%-18s %s\n" $$run "$$(grep -h "^BENCH" $(CLOCK_CTRL_BENCH_DIR)/$$run.log)"; \
	done > $@
	cat $@

# ============================================================================
# Scan shift on the ECO netlist
# ============================================================================
# CLOCK_CTRL is written and read back in functional mode, then every chain
# is shifted, once with CG_DISABLE at 0 and once at 1. ECO_NETLIST and
# ECO_CHAINS name the netlist and the chain list of the metal ECO, and the
# check fails while either is unset.
ECO_NETLIST ?=
ECO_CHAINS  ?=

SCAN_OVERRIDE_DIR    := $(ECO_VERIF_DIR)/scan_override
SCAN_OVERRIDE_VALUES := 0 1
SCAN_OVERRIDE_LOGS   := $(addprefix $(SCAN_OVERRIDE_DIR)/clock_ctrl_,$(addsuffix .log,$(SCAN_OVERRIDE_VALUES)))
SCAN_OVERRIDE_STAMP  := $(if $(and $(ECO_NETLIST),$(ECO_CHAINS)), \
    $(call content_stamp,$(SCAN_OVERRIDE_DIR)/inputs.sha256, \
        $(ECO_NETLIST) $(ECO_CHAINS) scripts/chain_table.py scripts/scan_chains.py, \
        $(ECO_NETLIST) $(ECO_CHAINS)))

$(SCAN_OVERRIDE_DIR)/inputs: $(ECO_NETLIST) $(ECO_CHAINS) $(SCAN_OVERRIDE_STAMP)
	@[ -n "$(ECO_NETLIST)" ] && [ -n "$(ECO_CHAINS)" ] || \
	    { echo "scan shift on the ECO netlist: ECO_NETLIST and ECO_CHAINS must name the netlist and chain list"; exit 1; }
	rm -rf $@ $@.new
	mkdir -p $@.new
	cp $(ECO_NETLIST) $@.new/netlist.v
	cp $(ECO_CHAINS) $@.new/chains.tsv
	echo "$(ECO_NETLIST) $(ECO_CHAINS)" > $@.new/source
	$(PYTHON) scripts/chain_table.py --netlist $@.new/netlist.v --chain-list $@.new/chains.tsv \
	    --output $@.new/scan_chain_table.sv
	mv $@.new $@

$(SCAN_OVERRIDE_DIR)/clock_ctrl_%.log: $(SCAN_OVERRIDE_DIR)/inputs $(CELL_MODELS) $(SRAM_MODELS) \
                                       eco/verif/scan_override_tb.sv
	$(call check_sim,scan_override_tb, \
	    $(CELL_MODELS) $(SRAM_MODELS) $</netlist.v $</scan_chain_table.sv eco/verif/scan_override_tb.sv, \
	    +clock_ctrl=$*,$@.run)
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
.PHONY: eco-bench eco-scan-override
eco-bench: $(CLOCK_CTRL_BENCH_DIR)/summary.txt
eco-scan-override: $(SCAN_OVERRIDE_DIR)/result.txt

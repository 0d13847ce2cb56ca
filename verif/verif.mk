# ============================================================================
# verif.mk  Clock gate benches on the RTL and the netlist
# ============================================================================
# Needs the simulator runs of tools/checks.mk and the cell models, netlist
# and chain list of flow/checks.mk.

VERIF_DIR ?= $(BUILD)/verif

# ============================================================================
# Gating bench on the RTL
# ============================================================================
# The runs of the sign-off bench's extra entry, in the four-state simulator.
# GATING_BENCH_RTL and GATING_BENCH_DIR let the same runs take a changed
# copy of the RTL.
GATING_BENCH_DIR   ?= $(VERIF_DIR)/gating
GATING_BENCH_RTL   ?= $(RTL_FILES)
GATING_BENCH_RUNS  := wake_after_idle register_idle output_hold reset_idle
GATING_BENCH_FILES  = $(CELL_MODELS) $(GATING_BENCH_RTL) $(SRAM_MODELS) verif/gating_tb.sv
GATING_BENCH_LOGS  := $(addprefix $(GATING_BENCH_DIR)/,$(addsuffix .log,$(GATING_BENCH_RUNS)))
GATING_BENCH_STAMP := $(call content_stamp,$(GATING_BENCH_DIR)/inputs.sha256, \
    $(GATING_BENCH_RTL) $(SRAM_MODELS) verif/gating_tb.sv $(BENCH_DATA) $(KIT_CELL_MODELS), \
    $(GATING_BENCH_RTL))

$(GATING_BENCH_DIR)/%.log: $(GATING_BENCH_STAMP) $(CELL_MODELS)
	$(call check_sim,katabatic_qrd_gating_tb,$(GATING_BENCH_FILES),+test=$* $(BENCH_PERIOD),$@.run)
	grep -q "^BENCH PASS$$" $@.run && ! grep -q "BENCH FAIL" $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

$(GATING_BENCH_DIR)/summary.txt: $(GATING_BENCH_LOGS)
	for run in $(GATING_BENCH_RUNS); do \
	    printf "%-16s %s\n" $$run "$$(grep -h "^BENCH" $(GATING_BENCH_DIR)/$$run.log)"; \
	done > $@
	cat $@

# ============================================================================
# Netlist in idle
# ============================================================================
# Both checks read copies of the latest netlist, as the scan and reset
# checks do. The chain table and the flop list are written from the copy.
IDLE_NETLIST ?= $(CHECK_NETLIST)
IDLE_CHAINS  ?= $(SCAN_CHAINS)

# ============================================================================
# Scan shift from functional idle
# ============================================================================
# Reset and 1,200 idle cycles close every clock gate, then scan_en must open
# them all for the shift through the 12 chains.
SCAN_IDLE_DIR   := $(VERIF_DIR)/scan_idle
SCAN_IDLE_STAMP := $(call content_stamp,$(SCAN_IDLE_DIR)/inputs.sha256, \
    $(IDLE_NETLIST) $(IDLE_CHAINS) scripts/chain_table.py scripts/scan_chains.py, \
    $(IDLE_NETLIST) $(IDLE_CHAINS))

$(SCAN_IDLE_DIR)/inputs: $(IDLE_NETLIST) $(IDLE_CHAINS) $(SCAN_IDLE_STAMP)
	rm -rf $@ $@.new
	mkdir -p $@.new
	cp $(IDLE_NETLIST) $@.new/netlist.v
	cp $(IDLE_CHAINS) $@.new/chains.tsv
	echo "$(IDLE_NETLIST) $(IDLE_CHAINS)" > $@.new/source
	$(PYTHON) scripts/chain_table.py --netlist $@.new/netlist.v --chain-list $@.new/chains.tsv \
	    --output $@.new/scan_chain_table.sv
	mv $@.new $@

$(SCAN_IDLE_DIR)/result.txt: $(SCAN_IDLE_DIR)/inputs $(CELL_MODELS) $(SRAM_MODELS) verif/scan_idle_tb.sv
	$(call check_sim,scan_idle_tb, \
	    $(CELL_MODELS) $(SRAM_MODELS) $</netlist.v $</scan_chain_table.sv verif/scan_idle_tb.sv,$(BENCH_PERIOD), \
	    $(SCAN_IDLE_DIR)/scan_idle.log)
	grep -q "^SCANIDLE PASS" $(SCAN_IDLE_DIR)/scan_idle.log || { grep -h "^SCANIDLE" $(SCAN_IDLE_DIR)/scan_idle.log; exit 1; }
	{ echo "Copy of $$(cat $</source)"; grep -h "^SCANIDLE" $(SCAN_IDLE_DIR)/scan_idle.log; } > $@
	cat $@

# ============================================================================
# Compute reset with the gates closed
# ============================================================================
# Four-state run from X: a snapshot of every flop after the first reset, and
# again after traffic, 1,000 idle cycles and rst_n alone. Every flop known in
# the first must hold the same value in the second.
RESET_IDLE_DIR   := $(VERIF_DIR)/reset_idle
RESET_IDLE_STAMP := $(call content_stamp,$(RESET_IDLE_DIR)/inputs.sha256, \
    $(IDLE_NETLIST) scripts/flop_list.py scripts/scan_chains.py, $(IDLE_NETLIST))

$(RESET_IDLE_DIR)/inputs: $(IDLE_NETLIST) $(RESET_IDLE_STAMP)
	rm -rf $@ $@.new
	mkdir -p $@.new
	cp $(IDLE_NETLIST) $@.new/netlist.v
	echo "$(IDLE_NETLIST)" > $@.new/source
	$(PYTHON) scripts/flop_list.py --netlist $@.new/netlist.v --scope reset_idle_tb.dut \
	    --output $@.new/flop_probe.sv
	mv $@.new $@

$(RESET_IDLE_DIR)/result.txt: $(RESET_IDLE_DIR)/inputs $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_DATA) \
                              verif/reset_idle_tb.sv
	$(call check_sim,reset_idle_tb, \
	    $(CELL_MODELS) $(SRAM_MODELS) $</netlist.v $</flop_probe.sv verif/reset_idle_tb.sv,$(BENCH_PERIOD), \
	    $(RESET_IDLE_DIR)/reset_idle.log)
	grep -q "^RESETIDLE PASS" $(RESET_IDLE_DIR)/reset_idle.log || { tail -25 $(RESET_IDLE_DIR)/reset_idle.log; exit 1; }
	{ echo "Copy of $$(cat $</source)"; grep -h "^RESETIDLE" $(RESET_IDLE_DIR)/reset_idle.log; } > $@
	cat $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: bench_gating check_scan_idle check_reset_idle
bench_gating: $(GATING_BENCH_DIR)/summary.txt
check_scan_idle: $(SCAN_IDLE_DIR)/result.txt
check_reset_idle: $(RESET_IDLE_DIR)/result.txt

clean::
	rm -rf $(VERIF_DIR)

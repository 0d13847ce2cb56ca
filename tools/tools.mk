# ============================================================================
# tools.mk  Tool commands and the recipes that run them
# ============================================================================

# ============================================================================
# Commands
# ============================================================================
SYNTH    = gatesyn
PNR      = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM      = poppy sim --threads $(THREADS)
VERILATE = poppy verilate
LEC      = eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
LEC_VERSION   := $(shell $(LEC) --version 2>/dev/null)

# ============================================================================
# Synthesis
# ============================================================================
# The thread count stays out of the stamps, because synthesis writes the same
# netlist at any count and another count would otherwise rebuild every stage.
SYNTH_STAMP := $(call content_stamp,$(SYNTH_DIR)/inputs.sha256, \
    $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl $(SLOW_LIBS), \
    $(NUM_UNITS) $(SYNTH_SDC) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $@ $(SYNTH_DIR)/hints
	SLOW_LIBS="$(SLOW_LIBS)" $(SYNTH) tools/synth.tcl \
	    $(SYNTH_DIR) $(NUM_UNITS) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -hE "\[(FLOW-040|FLOW-042|FLOW-046|SEQ-011|PROOF-001)\]" $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/$(TOP).cells.rpt
	cat $(SYNTH_DIR)/$(TOP).cells.rpt

# ============================================================================
# Equivalence
# ============================================================================
# The reference is the RTL without its scan outputs, and the netlist is a
# copy without them. Only an exit code of 0 from the checker is a pass.
LEC_BUDGET_S ?= 1200
LEC_STAMP := $(call content_stamp,$(LEC_DIR)/inputs.sha256, \
    $(RTL_FILES) tools/lec_job.yaml tools/strip_ports.tcl $(SLOW_LIBS), \
    $(NUM_UNITS) $(LEC_BUDGET_S) $(LEC_NETLIST) $(SYNTH_VERSION) $(LEC_VERSION))

comma := ,
empty :=
space := $(empty) $(empty)
LEC_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))

$(LEC_DIR)/equivalent: $(LEC_NETLIST) $(SYNTH_NETLIST) $(LEC_STAMP)
	rm -rf $@ $(LEC_DIR)/in $(LEC_DIR)/report.json $(LEC_DIR)/eqcheck.log
	mkdir -p $(LEC_DIR)/in
	$(SYNTH) ref --top $(TOP) -G NUM_UNITS=$(NUM_UNITS) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --remove-port scan_out --findings $(LEC_DIR)/in/ref.findings \
	    -o $(LEC_DIR)/in/ref.v $(RTL_FILES) > $(LEC_DIR)/ref.log 2>&1 || { cat $(LEC_DIR)/ref.log; exit 1; }
	tclsh tools/strip_ports.tcl $(LEC_NETLIST) $(LEC_DIR)/in/net.v $(TOP) scan_out
	cp -r $(SYNTH_DIR)/hints $(LEC_DIR)/in/hints
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(LEC_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(LEC_BUDGET_S)|" tools/lec_job.yaml > $(LEC_DIR)/job.yaml
	cd $$(readlink -f $(LEC_DIR)) && start=$$(date +%s) && status=0 && \
	    { $(LEC) --config job.yaml > lec.out 2>&1 || status=$$?; } && \
	    echo "wall time $$(( $$(date +%s) - start )) s, exit $$status" >> lec.out && \
	    grep -h "Verdict" lec.out; tail -1 lec.out; exit $$status
	grep -h "Verdict" $(LEC_DIR)/lec.out > $@

# ============================================================================
# Tool check
# ============================================================================
# Every tool of this file must answer before a build starts.
check-tools:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(LEC)); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "found $$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

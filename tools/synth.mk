# Synthesis with gatesyn

SYNTH_THREADS := 4
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

$(SYNTH_NETLIST): $(call stamp,synth,tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FLOW_SDC) RTL_FILES="$(RTL_FILES)" \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

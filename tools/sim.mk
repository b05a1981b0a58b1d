# Four-state simulation with poppy

SIM_DIR := $(BUILD)/sim
SIM_VERSION := $(shell poppy --version 2>/dev/null)
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS := $(foreach macro,$(MACROS),models/$(macro).v)

# Cell models for every flavour
# The kit ships models of the regular threshold cells only. The other flavours differ in name
# alone, so their models are renamed copies. Taps, fill and decap cells get empty modules.
$(SIM_DIR)/cells/flavours.v: $(KIT_MODELS) $(CELL_LEFS) tools/sim.mk
	@mkdir -p $(@D)
	cat $(KIT_MODELS) > $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_MODELS) >> $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_MODELS) >> $@
	sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)\S*\)/module \1 ();\nendmodule/p' $(CELL_LEFS) >> $@

# Netlist of the routed layout, which the checks of the final design read
FINAL_NETLIST := $(FLOW_DIR)/6_final.v
$(FINAL_NETLIST): $(FINAL_DEF)

# Known control outputs after reset with TCK parked, on the RTL and on both netlists
reset_x_run = poppy sim --top reset_x_tb --seed 1 -nospecify scripts/reset_x_tb.sv $(1) +period_ns=$(CLOCK_PERIOD_NS) 2>&1 | tee $(2)

$(SIM_DIR)/reset_x/rtl.log: $(call stamp,reset-x-rtl,scripts/reset_x_tb.sv $(RTL_FILES) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	$(call reset_x_run,$(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS),$@.new)
	mv $@.new $@

$(SIM_DIR)/reset_x/synth.log: $(SIM_DIR)/cells/flavours.v $(call stamp,reset-x-synth,scripts/reset_x_tb.sv $(SYNTH_NETLIST) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	$(call reset_x_run,$(SYNTH_NETLIST) $(MACRO_MODELS) $(SIM_DIR)/cells/flavours.v,$@.new)
	mv $@.new $@

$(SIM_DIR)/reset_x/final.log: $(SIM_DIR)/cells/flavours.v $(call stamp,reset-x-final,scripts/reset_x_tb.sv $(FINAL_NETLIST) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	$(call reset_x_run,$(FINAL_NETLIST) $(MACRO_MODELS) $(SIM_DIR)/cells/flavours.v,$@.new)
	mv $@.new $@

.PHONY: check-reset-x
check-reset-x: $(SIM_DIR)/reset_x/rtl.log $(SIM_DIR)/reset_x/final.log

# Memory BIST started and read through the TAP, on the RTL and on both netlists, with the IR and
# DR scans and the status fields taken from the hand-off's test-register description
TEST_REGISTERS := $(HANDOFF_COMMITTED)/idmap_test_registers.toml
bist_run = poppy sim --top bist_tap_tb --seed 1 -nospecify scripts/bist_tap_tb.sv $(1) +registers=$(TEST_REGISTERS) +period_ns=$(CLOCK_PERIOD_NS) 2>&1 | tee $(2)

$(SIM_DIR)/bist/rtl.log: $(call stamp,bist-rtl,scripts/bist_tap_tb.sv $(TEST_REGISTERS) $(RTL_FILES) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	$(call bist_run,$(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS),$@.new)
	mv $@.new $@

$(SIM_DIR)/bist/synth.log: $(SIM_DIR)/cells/flavours.v $(call stamp,bist-synth,scripts/bist_tap_tb.sv $(TEST_REGISTERS) $(SYNTH_NETLIST) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	$(call bist_run,$(SYNTH_NETLIST) $(MACRO_MODELS) $(SIM_DIR)/cells/flavours.v,$@.new)
	mv $@.new $@

$(SIM_DIR)/bist/final.log: $(SIM_DIR)/cells/flavours.v $(call stamp,bist-final,scripts/bist_tap_tb.sv $(TEST_REGISTERS) $(FINAL_NETLIST) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	$(call bist_run,$(FINAL_NETLIST) $(MACRO_MODELS) $(SIM_DIR)/cells/flavours.v,$@.new)
	mv $@.new $@

.PHONY: check-bist
check-bist: $(SIM_DIR)/bist/rtl.log $(SIM_DIR)/bist/final.log

# Scan shift through every chain of the routed netlist
$(SIM_DIR)/scan/final.log: $(SIM_DIR)/cells/flavours.v $(call stamp,scan-final,scripts/scan_shift_tb.sv scripts/scan_lengths.tcl $(FINAL_NETLIST) $(SCAN_CHAINS) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	tclsh scripts/scan_lengths.tcl $(SCAN_CHAINS) $(@D)/lengths.f
	poppy sim --top scan_shift_tb --seed 1 -nospecify -f $(@D)/lengths.f scripts/scan_shift_tb.sv \
	  $(FINAL_NETLIST) $(MACRO_MODELS) $(SIM_DIR)/cells/flavours.v 2>&1 | tee $@.new
	mv $@.new $@

.PHONY: check-scan
check-scan: $(SIM_DIR)/scan/final.log

# The testbench with a monitor bound to each register file, on the RTL: March C- order in BIST
# runs, and both port clocks of every register file running in scan mode. A run passes when its
# last bench line is BENCH PASS and no BENCH FAIL was printed; a crash or a missing line fails.
# The loop is not echoed, so that its text is never taken for a verdict.
MONITOR_RUNS := mbist tck resets
MONITOR_BENCH := model/idmap_ref.sv tb/idmap_bench_pkg.sv tb/axi_slave.sv tb/l2_driver.sv \
  tb/ahb_master.sv tb/tap_driver.sv tb/macro_monitor.sv tb/idmap_tb.sv

$(SIM_DIR)/monitors/rtl.log: $(call stamp,monitors-rtl,$(MONITOR_BENCH) $(RTL_FILES) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	rm -f $@.new
	@failed=0; \
	for run in $(MONITOR_RUNS); do \
	  echo "monitors: $$run with a monitor on each register file, core clock period $(CLOCK_PERIOD_NS) ns"; \
	  poppy sim --top idmap_tb --timescale 1ns/1ps --seed 1 -Itb $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) \
	    $(MONITOR_BENCH) +test=$$run +monitors +period_ns=$(CLOCK_PERIOD_NS) > $(@D)/$$run.log 2>&1 || true; \
	  last=$$(grep '^BENCH' $(@D)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(@D)/$$run.log; then \
	    echo "monitors: PASS $$run" | tee -a $@.new; \
	  else \
	    grep 'BENCH FAIL' $(@D)/$$run.log | head -n 5 || true; \
	    echo "monitors: FAIL $$run" | tee -a $@.new; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ]
	mv $@.new $@

.PHONY: check-monitors
check-monitors: $(SIM_DIR)/monitors/rtl.log

# The two bench runs that start BIST with slots in use, on the RTL at the grade's period: the
# mbist run, and the registers run with a stuck bit. A run passes when its last bench line is
# BENCH PASS and no BENCH FAIL was printed; a crash or a missing line fails. The loop is not
# echoed, so that its text is never taken for a verdict.
BUSY_START_RUNS := mbist registers
BUSY_START_STUCK := u_rob_5,127,41,1
BUSY_START_BENCH := model/idmap_ref.sv tb/idmap_bench_pkg.sv tb/axi_slave.sv tb/l2_driver.sv \
  tb/ahb_master.sv tb/tap_driver.sv tb/idmap_tb.sv

$(SIM_DIR)/busy_start/rtl.log: $(call stamp,busy-start-rtl,$(BUSY_START_BENCH) $(RTL_FILES) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	rm -f $@.new
	@failed=0; \
	for run in $(BUSY_START_RUNS); do \
	  case $$run in registers) extra=+stuck_macro=$(BUSY_START_STUCK) ;; *) extra= ;; esac; \
	  echo "busy_start: +test=$$run$${extra:+ $$extra}, core clock period $(CLOCK_PERIOD_NS) ns"; \
	  poppy sim --top idmap_tb --timescale 1ns/1ps --seed 1 -Itb $(RTL_FILES) $(MACRO_MODELS) $(KIT_MODELS) \
	    $(BUSY_START_BENCH) +test=$$run $$extra +period_ns=$(CLOCK_PERIOD_NS) > $(@D)/$$run.log 2>&1 || true; \
	  last=$$(grep '^BENCH' $(@D)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(@D)/$$run.log; then \
	    echo "busy_start: PASS $$run at $(CLOCK_PERIOD_NS) ns" | tee -a $@.new; \
	  else \
	    grep 'BENCH FAIL' $(@D)/$$run.log | head -n 5 || true; \
	    echo "busy_start: FAIL $$run at $(CLOCK_PERIOD_NS) ns" | tee -a $@.new; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ]
	mv $@.new $@

.PHONY: check-busy-start
check-busy-start: $(SIM_DIR)/busy_start/rtl.log

# The sustained workload on the routed netlist, dumped for the IR estimate
WORKLOAD_BENCH := model/idmap_ref.sv tb/idmap_bench_pkg.sv tb/axi_slave.sv tb/l2_driver.sv tb/ahb_master.sv \
  tb/tap_driver.sv tb/idmap_tb.sv
WORKLOAD_THREADS := 4

$(IR_DIR)/workload.vcd $(IR_DIR)/workload.log &: $(SIM_DIR)/cells/flavours.v \
    $(call stamp,workload-final,$(WORKLOAD_BENCH) $(FINAL_NETLIST) $(MACRO_MODELS),$(SIM_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(IR_DIR)
	@echo "poppy: workload on the final netlist, core clock period $(CLOCK_PERIOD_NS) ns"
	@poppy sim --top idmap_tb --timescale 1ns/1ps --seed 1 --threads $(WORKLOAD_THREADS) -Itb -nospecify \
	  $(FINAL_NETLIST) $(MACRO_MODELS) $(SIM_DIR)/cells/flavours.v $(WORKLOAD_BENCH) +test=workload \
	  +period_ns=$(CLOCK_PERIOD_NS) -vcd $(IR_DIR)/workload.vcd > $(IR_DIR)/workload.log 2>&1 \
	  || { tail -20 $(IR_DIR)/workload.log; echo "poppy: workload failed, see $(IR_DIR)/workload.log"; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(IR_DIR)/workload.log
	@grep -q '^BENCH PASS' $(IR_DIR)/workload.log

# Closed clock gates: every bench run on the RTL at the core period of each grade, with each gate
# taken as a wire and a check bound to every flip-flop behind a gate. A run passes when its last
# bench line is BENCH PASS, no BENCH FAIL or GATE FAIL was printed, and its gate summary counts no
# change while closed; a crash or a missing line fails. The loop is not echoed, so that its text is
# never taken for a verdict.
GATE_RUNS := $(shell sed -n 's/^ *"\([a-z0-9_]*\)": .*/\1/p' tb/idmap_tb.sv)
GATE_PERIODS := $(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(str(next(clock["period_ns"] \
  for clock in json.load(open(name))["clocks"] if clock["port"] == "clk")) for name in sys.argv[1:]))' \
  $(foreach grade,$(GRADES),$(DESIGN_$(grade))))
GATE_THREADS := 2
GATE_BENCH := model/idmap_ref.sv tb/idmap_bench_pkg.sv tb/axi_slave.sv tb/l2_driver.sv tb/ahb_master.sv \
  tb/tap_driver.sv tb/idmap_tb.sv
GATE_SOURCES := $(filter-out rtl/clock_gate.sv,$(RTL_FILES)) scripts/clock_gate_wire.sv $(MACRO_MODELS) \
  $(KIT_MODELS) $(GATE_BENCH) scripts/gate_check.sv $(GATE_DIR)/gate_bind.sv

$(SIM_DIR)/gates/rtl.log: $(call stamp,gates-rtl,$(GATE_SOURCES) $(GATE_DIR)/gate_registers.tsv,$(SIM_VERSION) periods $(GATE_PERIODS) runs $(GATE_RUNS))
	@mkdir -p $(@D)
	rm -f $@.new
	@if [ -z "$(GATE_RUNS)" ] || [ -z "$(GATE_PERIODS)" ]; then \
	  echo "gates: FAIL no bench runs or no periods found"; exit 1; fi
	@awk -F '\t' 'NR > 1 { gates[$$1] = 1; flops += $$3 } END { \
	  printf "gates: %d gates clock %d flip-flops\n", length(gates), flops; exit (flops == 0) }' \
	  $(GATE_DIR)/gate_registers.tsv | tee -a $@.new
	@failed=0; \
	for period in $(GATE_PERIODS); do \
	  for run in $(GATE_RUNS); do \
	    echo "gates: $$run with every gate as a wire, core clock period $$period ns"; \
	    log=$(@D)/$${run}_$$period.log; \
	    poppy sim --top idmap_tb --timescale 1ns/1ps --seed 1 --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
	      -Itb $(GATE_SOURCES) +test=$$run +period_ns=$$period > $$log 2>&1 || true; \
	    last=$$(grep '^BENCH' $$log | tail -n 1); \
	    summary=$$(grep '^GATE SUMMARY' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|GATE FAIL' $$log && \
	       echo "$$summary" | grep -q ' 0 changes while closed$$'; then \
	      echo "gates: PASS $$run at $$period ns ($${summary#GATE SUMMARY })" | tee -a $@.new; \
	    else \
	      grep 'BENCH FAIL\|GATE FAIL' $$log | head -n 5 || true; \
	      echo "gates: FAIL $$run at $$period ns ($${summary:-no gate summary})" | tee -a $@.new; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	[ $$failed = 0 ]
	mv $@.new $@

.PHONY: check-gates
check-gates: $(SIM_DIR)/gates/rtl.log

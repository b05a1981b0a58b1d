# Register census: load-enable duty of every register bank on the sustained workload

CENSUS_DIR := $(BUILD)/census
CENSUS_WORK := $(CENSUS_DIR)/work
CENSUS_THREADS := 4
CENSUS_MACRO_MODELS := $(foreach macro,$(MACROS),models/$(macro).v)
CENSUS_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
CENSUS_BENCH := model/idmap_ref.sv tb/idmap_bench_pkg.sv tb/axi_slave.sv tb/l2_driver.sv tb/ahb_master.sv \
  tb/tap_driver.sv tb/idmap_tb.sv

# Generic netlist with named load conditions, and its monitor
$(SYNTH_DIR)/registers.tsv: $(SYNTH_NETLIST)

$(CENSUS_WORK)/census_netlist.v $(CENSUS_WORK)/census_monitor.sv $(CENSUS_WORK)/banks.json &: \
    scripts/register_census.py $(RTL_FILES) $(SYNTH_DIR)/registers.tsv
	@mkdir -p $(CENSUS_WORK)
	python3 scripts/register_census.py prepare --registers $(SYNTH_DIR)/registers.tsv --out $(CENSUS_WORK) \
	  --liberty $(TYPICAL_LIBS) $(MACRO_LIBS) --rtl $(RTL_FILES)

# Sustained workload on that netlist with poppy, counted by the bound monitor
$(CENSUS_WORK)/workload.log: $(CENSUS_WORK)/census_netlist.v $(CENSUS_WORK)/census_monitor.sv $(CENSUS_BENCH) $(CENSUS_MACRO_MODELS)
	@echo "poppy: census workload on the generic netlist, core clock period $(CLOCK_PERIOD_NS) ns"
	@poppy sim --top idmap_tb --timescale 1ns/1ps --seed 1 --threads $(CENSUS_THREADS) -Itb \
	  $(CENSUS_WORK)/census_netlist.v $(CENSUS_MACRO_MODELS) $(CENSUS_KIT_MODELS) $(CENSUS_BENCH) \
	  $(CENSUS_WORK)/census_monitor.sv +test=workload +period_ns=$(CLOCK_PERIOD_NS) > $@.new 2>&1 \
	  || { tail -20 $@.new; echo "census: FAIL the workload run failed, see $@.new"; exit 1; }
	mv $@.new $@

$(CENSUS_DIR)/census.csv $(CENSUS_DIR)/summary.txt &: $(CENSUS_WORK)/workload.log $(CENSUS_WORK)/banks.json
	python3 scripts/register_census.py report --grade $(GRADE) --banks $(CENSUS_WORK)/banks.json \
	  --log $(CENSUS_WORK)/workload.log --csv $(CENSUS_DIR)/census.csv --summary $(CENSUS_DIR)/summary.txt

.PHONY: census
census: $(CENSUS_DIR)/census.csv $(CENSUS_DIR)/summary.txt

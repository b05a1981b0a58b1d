# Power by group on the routed layout, with laypnr, outside CI

POWER_DIR := $(BUILD)/power
POWER_THREADS := 4
POWER_TABLES := $(POWER_DIR)/instances.tsv $(POWER_DIR)/registers.tsv
POWER_SIGNOFF_DIR := $(BUILD)/signoff/power
POWER_SIGNOFF_REPORT := $(POWER_SIGNOFF_DIR)/report.json

# Each cell's power and each register's clock-pin power, in the steady window of the workload that
# the IR estimate runs on the final netlist
$(POWER_TABLES) &: $(FINAL_DB) $(MACRO_POWER_LIBS) $(IR_DIR)/workload.vcd flow/power_groups.tcl
	@mkdir -p $(POWER_DIR)
	@echo "laypnr: power groups"
	@window=$$(awk '/^FIGURE steady_start_ns/ {start = $$3} /^FIGURE steady_end_ns/ {end = $$3} \
	  END {if (start != "" && end != "") printf "%d %d", start * 1000, end * 1000}' $(IR_DIR)/workload.log); \
	test -n "$$window" || { echo "laypnr: power groups has no steady window in $(IR_DIR)/workload.log"; exit 1; }; \
	POWER_DIR=$(POWER_DIR) POWER_DB=$(FINAL_DB) POWER_SPEF=$(FLOW_DIR)/6_final.spef POWER_VCD=$(IR_DIR)/workload.vcd \
	  POWER_VCD_SCOPE=idmap_tb/dut POWER_WINDOW_PS="$$window" MACRO_POWER_LIBS="$(MACRO_POWER_LIBS)" \
	  laypnr -threads $(POWER_THREADS) -exit flow/power_groups.tcl > $(POWER_DIR)/power_groups.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power_groups.log; echo "laypnr: power groups failed, see $(POWER_DIR)/power_groups.log"; exit 1; }
	@grep -E '^(Total  |Power:)' $(POWER_DIR)/power_groups.log

# The sign-off command's power check alone, whose total the groups must match
$(POWER_SIGNOFF_REPORT): $(FINAL_DEF) $(MACRO_POWER_LIBS) $(MACRO_LEF_VIEW) $(DESIGN) $(wildcard tb/*.sv) \
    $(SIGNOFF_CONFIG) signoff/idmap_common.toml
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only power --out $(POWER_SIGNOFF_DIR)

# The sign-off figures are copied beside the flow's tables, because a planted fault's copy of the
# build leaves the sign-off command's own folders out
POWER_GROUPS := /usr/bin/python3 scripts/power_groups.py --grade $(GRADE) \
  --instances $(POWER_DIR)/instances.tsv --registers $(POWER_DIR)/registers.tsv \
  --signoff-report $(POWER_DIR)/signoff_report.json --signoff-instances $(POWER_DIR)/signoff_instances.tsv \
  --table $(POWER_DIR)/groups.txt

power-groups: $(POWER_TABLES) $(POWER_SIGNOFF_REPORT)
	cp $(POWER_SIGNOFF_REPORT) $(POWER_DIR)/signoff_report.json
	cp $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_DIR)/signoff_instances.tsv
	$(POWER_GROUPS)

# The tables as they stand, none built here, so that a planted fault is not built over
power-table:
	$(POWER_GROUPS)

.PHONY: power-groups power-table

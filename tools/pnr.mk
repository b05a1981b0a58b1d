# Floorplan and placement with laypnr

FLOW_THREADS := 8
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
FLOORPLAN_DB := $(FLOW_DIR)/1_floorplan.odb
GLOBAL_DB := $(FLOW_DIR)/2_global.odb
PLACE_DB := $(FLOW_DIR)/3_place.odb
CTS_DB := $(FLOW_DIR)/4_cts.odb
FINAL_DB := $(FLOW_DIR)/6_final.odb
LAYOUT_PICTURE := runs/$(GRADE)_placed.png
ROUTED_PICTURE := runs/$(GRADE)_routed.png

# Progress lines that the flow prints, shown after each stage
FLOW_PROGRESS := ^(Outline|Macros|Pins|Scan|Spares|Gates|Clocks|Utilization|Flavours|Saved|worst slack|tns|.*setup skew|.*Number of violations =)

# Run one stage, keep its log, and show its progress or the end of a failed log
define run_stage
	@mkdir -p $(FLOW_DIR)
	@echo "laypnr: $(1)"
	@laypnr -threads $(FLOW_THREADS) -exit flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/$(2).log; echo "laypnr: $(1) failed, see $(FLOW_DIR)/$(2).log"; exit 1; }
	@grep -E '$(FLOW_PROGRESS)' $(FLOW_DIR)/$(2).log
endef

# Register file abstract whose supply bars clear its pins
MACRO_LEF_VIEW := $(BUILD)/views/fakeregfile_128x64.lef
$(MACRO_LEF_VIEW): $(call stamp,macro-lef,flow/macro_lef.tcl $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef)
	tclsh flow/macro_lef.tcl $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $@

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(CONSTRAINTS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  $(SLOW_LIBS) $(MACRO_LIBS) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/grid.tcl tools/pnr.mk
GLOBAL_INPUTS := $(BUILD)/stamps/floorplan.sha flow/global_place.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(BUILD)/stamps/global.sha flow/place.tcl flow/gate_place.tcl flow/spares.tcl
CTS_INPUTS := $(BUILD)/stamps/place.sha $(FAST_LIBS) flow/clock.tcl
ROUTE_INPUTS := $(BUILD)/stamps/cts.sha flow/route.tcl
GDS_INPUTS := $(BUILD)/stamps/route.sha flow/gds.py

$(FLOORPLAN_DB) $(FLOW_DIR)/1_floorplan.def &: \
    $(SYNTH_NETLIST) $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	$(call run_stage,floorplan,1_floorplan)

$(GLOBAL_DB) $(SCAN_CHAINS) &: $(FLOORPLAN_DB) $(call stamp,global,$(GLOBAL_INPUTS))
	$(call run_stage,global_place,2_global)

$(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(GLOBAL_DB) $(call stamp,place,$(PLACE_INPUTS))
	$(call run_stage,place,3_place)

$(CTS_DB) $(FLOW_DIR)/4_cts.def &: $(PLACE_DB) $(call stamp,cts,$(CTS_INPUTS))
	$(call run_stage,clock,4_cts)

$(FINAL_DB) $(FINAL_DEF) &: $(CTS_DB) $(call stamp,route,$(ROUTE_INPUTS))
	$(call run_stage,route,6_final)

# Stream out with KLayout, the register files as empty cells since they have no layout
$(FINAL_GDS): $(FINAL_DEF) $(call stamp,gds,$(GDS_INPUTS))
	GDS_DEF=$(FINAL_DEF) GDS_OUT=$@ klayout -zz -r flow/gds.py

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB)

# Clock tree, routing and stream-out, outside CI
cts: $(CTS_DB)

route: $(FINAL_GDS)

# ECO round on the routed layout, in a folder of its own and outside the route target
ECO_DIR := $(BUILD)/eco
ECO_THREADS := 4
eco: $(FINAL_DB) $(FINAL_DEF)
	@mkdir -p $(ECO_DIR)
	cp $(FINAL_DB) $(FLOW_DIR)/6_final.spef $(ECO_DIR)/
	@echo "laypnr: eco"
	@FLOW_DIR=$(ECO_DIR) laypnr -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_DIR)/7_eco.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/7_eco.log; echo "laypnr: eco failed, see $(ECO_DIR)/7_eco.log"; exit 1; }
	@grep -E '^(ECO|Saved)|Number of violations =' $(ECO_DIR)/7_eco.log
	GDS_DEF=$(ECO_DIR)/7_eco.def GDS_OUT=$(ECO_DIR)/7_eco.gds klayout -zz -r flow/gds.py

# Hand-off views: GDS, abstract, timing models, netlist, parasitics, constraints and chains.
# Each view is written in a session of its own from the final database, at four threads.
HANDOFF_DIR := $(BUILD)/handoff
VIEW_THREADS := 4
HANDOFF_MODES := func shift capture mbist
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/idmap_$(mode).sdc)
HANDOFF_MODELS := $(foreach corner,ss tt ff,$(HANDOFF_DIR)/idmap_func_$(corner).lib) \
  $(foreach corner,ss ff,$(HANDOFF_DIR)/idmap_shift_$(corner).lib)
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/idmap.lef
VIEW_TIMING_TCL := tools/views_timing.tcl
HANDOFF_NETLIST := $(HANDOFF_DIR)/idmap.v

# Run one view session and show its progress, or the end of a failed log
define run_view
	@mkdir -p $(HANDOFF_DIR)
	@echo "laypnr: $(2) $(3)"
	@$(1) HANDOFF_DIR=$(HANDOFF_DIR) laypnr -threads $(VIEW_THREADS) -exit flow/$(2).tcl \
	  > $(HANDOFF_DIR)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(2)_$(3).log; echo "laypnr: $(2) failed, see $(HANDOFF_DIR)/$(2)_$(3).log"; exit 1; }
	@grep '^Views' $(HANDOFF_DIR)/$(2)_$(3).log
endef

$(HANDOFF_DIR)/idmap_%.sdc: $(FINAL_DB) $(CONSTRAINTS) $(DESIGN) flow/views_sdc.tcl
	$(call run_view,VIEW_MODE=$*,views_sdc,$*)

$(HANDOFF_DIR)/idmap_func_%.lib: $(FINAL_DB) $(HANDOFF_DIR)/idmap_func.sdc flow/views.tcl $(VIEW_TIMING_TCL)
	$(call run_view,VIEW_MODE=func VIEW_CORNER=$* VIEW_TIMING_TCL=$(VIEW_TIMING_TCL),views,func_$*)

$(HANDOFF_DIR)/idmap_shift_%.lib: $(FINAL_DB) $(HANDOFF_DIR)/idmap_shift.sdc flow/views.tcl $(VIEW_TIMING_TCL)
	$(call run_view,VIEW_MODE=shift VIEW_CORNER=$* VIEW_TIMING_TCL=$(VIEW_TIMING_TCL),views,shift_$*)

$(HANDOFF_ABSTRACT) $(HANDOFF_NETLIST) &: $(FINAL_DB) flow/abstract.tcl
	$(call run_view,,abstract,final)

handoff-views: $(HANDOFF_SDCS) $(HANDOFF_MODELS) $(HANDOFF_ABSTRACT) $(HANDOFF_NETLIST)

handoff: handoff-views $(FINAL_GDS) $(SCAN_CHAINS)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/idmap.gds
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/idmap.spef
	cp $(SCAN_CHAINS) $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

# Copy the small text views into the committed folder, after make handoff
HANDOFF_TEXT := $(HANDOFF_ABSTRACT) $(HANDOFF_MODELS) $(HANDOFF_SDCS) \
  $(HANDOFF_DIR)/idmap_scan_chains.txt $(HANDOFF_DIR)/idmap_test_registers.toml
handoff-refresh: $(HANDOFF_TEXT)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_TEXT) $(HANDOFF_COMMITTED)/
	@! grep -l -i -E 'gatesyn|laypnr|poppy|eqcheck' $(addprefix $(HANDOFF_COMMITTED)/,$(notdir $(HANDOFF_TEXT))) \
	  || { echo "handoff-refresh: a view names its tool"; exit 1; }

# Own checks of the views as they stand in the hand-off folder; none is built here, so that a
# planted fault is not built over
VIEW_CHECK_PATHS := HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(FLOW_DIR)
check-sdc:
	$(VIEW_CHECK_PATHS) /usr/bin/python3 scripts/check_sdc.py

check-models:
	$(VIEW_CHECK_PATHS) /usr/bin/python3 scripts/check_model_arcs.py

check-abstract:
	$(VIEW_CHECK_PATHS) /usr/bin/python3 scripts/check_abstract.py

check-handoff:
	@$(call run_steps,check-sdc check-models check-abstract,check-handoff)

# Estimate the static drop of both rails on the final layout, outside CI, with the activity of the
# workload run on the final netlist, at the workload and at 1.25 times it. The rails are fed at the
# same M9 points under the bumps as in the sign-off's IR check.
IR_DIR := $(BUILD)/ir
IR_THREADS := 4

$(IR_DIR)/bump_sources.toml: $(FINAL_DEF) scripts/bump_sources.tcl
	@mkdir -p $(@D)
	tclsh scripts/bump_sources.tcl $(FINAL_DEF) > $@.new 2> $(IR_DIR)/bumps.log || { cat $(IR_DIR)/bumps.log; exit 1; }
	mv $@.new $@

$(IR_DIR)/ir.log: $(FINAL_DB) $(MACRO_POWER_LIBS) $(IR_DIR)/workload.vcd $(IR_DIR)/bump_sources.toml flow/ir.tcl
	@echo "laypnr: ir"
	@window=$$(awk '/^FIGURE steady_start_ns/ {start = $$3} /^FIGURE steady_end_ns/ {end = $$3} \
	  END {if (start != "" && end != "") printf "%d %d", start * 1000, end * 1000}' $(IR_DIR)/workload.log); \
	test -n "$$window" || { echo "laypnr: ir has no steady window in $(IR_DIR)/workload.log"; exit 1; }; \
	IR_DIR=$(IR_DIR) IR_DB=$(FINAL_DB) IR_SPEF=$(FLOW_DIR)/6_final.spef IR_VCD=$(IR_DIR)/workload.vcd \
	  IR_VCD_SCOPE=idmap_tb/dut IR_WINDOW_PS="$$window" IR_SOURCES=$(IR_DIR)/bump_sources.toml \
	  MACRO_POWER_LIBS="$(MACRO_POWER_LIBS)" laypnr -threads $(IR_THREADS) -exit flow/ir.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; echo "laypnr: ir failed, see $@.new"; exit 1; }
	mv $@.new $@

ir: $(IR_DIR)/ir.log
	@grep -E '^(Total  |IR scale|Worstcase IR|Percentage)' $(IR_DIR)/ir.log

# Chain, test-register and IR descriptions for the hand-off, each also committed in handoff/. The
# test-register description must equal the committed one, which the BIST check reads.
SIGNOFF_REPORT := $(BUILD)/signoff/whole/report.json

$(HANDOFF_DIR)/idmap_scan_chains.txt: $(SCAN_CHAINS) $(FINAL_DEF) scripts/chain_description.tcl
	@mkdir -p $(@D)
	tclsh scripts/chain_description.tcl $(SCAN_CHAINS) $(FLOW_DIR)/6_final.v $@
	@cmp -s $@ $(HANDOFF_COMMITTED)/$(@F) || echo "handoff-test: $@ differs from the committed $(HANDOFF_COMMITTED)/$(@F)"

$(HANDOFF_DIR)/idmap_test_registers.toml: $(RTL_FILES) scripts/test_registers.tcl
	@mkdir -p $(@D)
	tclsh scripts/test_registers.tcl rtl $@
	@cmp -s $@ $(HANDOFF_COMMITTED)/$(@F) || { echo "handoff-test: FAIL $@ differs from the committed $(HANDOFF_COMMITTED)/$(@F)"; exit 1; }

$(HANDOFF_DIR)/idmap_ir.txt: $(IR_DIR)/ir.log $(IR_DIR)/bump_sources.toml $(wildcard $(SIGNOFF_REPORT)) scripts/ir_figures.tcl
	@mkdir -p $(@D)
	tclsh scripts/ir_figures.tcl $(IR_DIR)/ir.log $(IR_DIR)/bumps.log $(IR_DIR)/workload.log $(SIGNOFF_REPORT) $@
	@cmp -s $@ $(HANDOFF_COMMITTED)/$(@F) || echo "handoff-ir: $@ differs from the committed $(HANDOFF_COMMITTED)/$(@F)"

handoff-chains: $(HANDOFF_DIR)/idmap_scan_chains.txt

handoff-registers: $(HANDOFF_DIR)/idmap_test_registers.toml

handoff-test: handoff-chains handoff-registers

handoff-ir: $(HANDOFF_DIR)/idmap_ir.txt

HANDOFF_DESCRIPTIONS := handoff-test handoff-ir
handoff: $(HANDOFF_DESCRIPTIONS)

# Hold the placed design to the floorplan and scan targets. The layout that make place left is
# checked as it stands, and none is built here, so that a planted fault is not built over.
check-floorplan:
	CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_CHAINS=$(SCAN_CHAINS) \
	  openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# Draw the placed design with OpenROAD, since laypnr draws no pictures, and keep it small
# The spare cells are marked in red.
PICTURE_MARK := spare_*
picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE=$(FLOW_DIR)/3_place.png PICTURE_MARK='$(PICTURE_MARK)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 1 -exit flow/picture.tcl
	/usr/bin/python3 flow/picture_palette.py $(FLOW_DIR)/3_place.png $(LAYOUT_PICTURE) $(FLOW_DIR)/3_place.png.marks

# The routed layout, with the signal wires on M2 to M7
picture-routed: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$(FLOW_DIR)/6_final.png PICTURE_ROUTES=1 PICTURE_MARK='$(PICTURE_MARK)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit flow/picture.tcl
	/usr/bin/python3 flow/picture_palette.py $(FLOW_DIR)/6_final.png $(ROUTED_PICTURE) $(FLOW_DIR)/6_final.png.marks

.PHONY: cts route eco handoff handoff-views handoff-refresh check-sdc check-models check-abstract check-handoff ir check-floorplan \
  picture picture-routed
.PHONY: handoff-chains handoff-registers handoff-test handoff-ir

# Worst setup path of each path class: the placed design on the flow's constraints, and the
# routed layout in the functional, capture and shift modes, each in a session of its own
PATHS_DIR := $(BUILD)/paths
PATHS_RUNS := 3_place:func 6_final:func 6_final:capture 6_final:mbist 6_final:shift
path-classes: $(PLACE_DB) $(FINAL_DB)
	@mkdir -p $(PATHS_DIR)
	@for run in $(PATHS_RUNS); do \
	  log=$(PATHS_DIR)/$${run/:/_}.log; \
	  PATHS_STAGE=$${run%%:*} PATHS_MODE=$${run##*:} laypnr -threads 4 -exit scripts/path_classes.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "laypnr: path classes failed, see $$log"; exit 1; }; \
	  grep '^Paths:' $$log; \
	done

.PHONY: path-classes

# Worst hold margin of each port group at FF on the routed layout, functional and shift modes
port-margins: $(FINAL_DB)
	@mkdir -p $(PATHS_DIR)
	@for mode in func shift; do \
	  log=$(PATHS_DIR)/margins_$$mode.log; \
	  MARGINS_MODE=$$mode laypnr -threads 4 -exit scripts/port_margins.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "laypnr: port margins failed, see $$log"; exit 1; }; \
	  grep '^Margins:' $$log; \
	done

.PHONY: port-margins

# Recovery and removal checks against TCK of every set and clear that tap_trst_n reaches, on the
# routed netlist in each mode at both corners, four sessions at a time. The netlist is checked as
# it stands, and none is built here, so that a planted fault is not built over.
TRST_DIR := $(BUILD)/trst
TRST_CONSTRAINTS := constraints
TRST_SESSIONS := 4
TRST_RUNS := $(foreach mode,func shift capture mbist,$(mode)_slow $(mode)_fast)
check-trst:
	@mkdir -p $(TRST_DIR)
	@echo "openroad: TRST release checks of $(FLOW_DIR)/6_final.v with $(TRST_CONSTRAINTS), $(words $(TRST_RUNS)) sessions"
	@printf '%s\n' $(TRST_RUNS) | xargs -P $(TRST_SESSIONS) -I '{}' bash -c 'run={}; \
	  TRST_MODE=$${run%_*} TRST_CORNER=$${run#*_} TRST_CONSTRAINTS=$(TRST_CONSTRAINTS) \
	  openroad -no_splash -threads 1 -exit scripts/trst_timing.tcl > $(TRST_DIR)/$$run.log 2>&1 || true'
	@passed=0; \
	for run in $(TRST_RUNS); do \
	  log=$(TRST_DIR)/$$run.log; \
	  grep '^trst_timing:' $$log || true; \
	  if grep -q '^trst_timing: PASS' $$log; then passed=$$((passed + 1)); \
	  elif ! grep -q '^trst_timing: FAIL' $$log; then echo "trst_timing: FAIL $${run/_/ }, no verdict, see $$log"; fi; \
	done; \
	if [ $$passed -eq $(words $(TRST_RUNS)) ]; then \
	  echo "trst_timing: PASS all $$passed sessions"; \
	else \
	  echo "trst_timing: FAIL $$passed of $(words $(TRST_RUNS)) sessions passed"; exit 1; \
	fi

.PHONY: check-trst

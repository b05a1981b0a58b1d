# Revision A1: metal-only change on A0's routed layout, with gatesyn and laypnr

A1_SRC := build/a1_src
A1_DIR := $(BUILD)/a1
A1_RTL_FILES = $(sort $(wildcard $(A1_SRC)/rtl/*.sv))

# Synthesis of the changed RTL with the released script and settings
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_SYNTH_NETLIST := $(A1_SYNTH_DIR)/$(TOP).v

$(A1_SYNTH_NETLIST): $(call stamp,a1-synth,tools/synth.tcl $(A1_RTL_FILES) $(CONSTRAINTS) $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) clock $(CLOCK_PERIOD_PS) ps)
	@test -n "$(A1_RTL_FILES)" || { echo "a1: no changed RTL in $(A1_SRC)/rtl"; exit 1; }
	@mkdir -p $(A1_SYNTH_DIR)
	rm -rf $(A1_SYNTH_DIR)/stages
	SYNTH_OUT=$(A1_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FLOW_SDC) RTL_FILES="$(A1_RTL_FILES)" \
	  gatesyn --run-record $(A1_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(A1_SYNTH_DIR)/synth.log

a1-synth: $(A1_SYNTH_NETLIST)

.PHONY: a1-synth

# A0's routed layout, copied into the A1 folder and never rebuilt from here
A1_START := $(A1_DIR)/start
A1_START_FILES := $(FINAL_DB) $(FINAL_DEF) $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.v $(SCAN_CHAINS) \
  $(FLOW_DIR)/1_floorplan.def
A1_THREADS := 4

$(A1_START)/a0.sha: FORCE
	@for file in $(A1_START_FILES); do \
	  test -f $$file || { echo "a1: $$file is missing, and make route GRADE=$(GRADE) builds it"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(A1_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else cp $(A1_START_FILES) $(@D)/ && mv $@.new $@ && echo "a1: copied A0's routed layout"; fi

# The changed cones on nets of A0, mapped by gatesyn onto the spare cells' types alone
A1_PATCH_DIR := $(A1_DIR)/patch
A1_SPARE_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))

$(A1_PATCH_DIR)/patch.sv $(A1_PATCH_DIR)/patch_ports.txt $(A1_PATCH_DIR)/dont_use.txt &: \
    $(A1_START)/a0.sha $(A1_SYNTH_NETLIST) $(call stamp,a1-patch,scripts/a1_patch.py)
	@mkdir -p $(A1_PATCH_DIR)
	/usr/bin/python3 scripts/a1_patch.py $(A1_START)/6_final.def $(A1_SYNTH_NETLIST) $(A1_PATCH_DIR) \
	  2>&1 | tee $(A1_PATCH_DIR)/patch.log

$(A1_PATCH_DIR)/mapped.v: $(A1_PATCH_DIR)/patch.sv $(A1_PATCH_DIR)/dont_use.txt
	gatesyn --top a1_patch $(foreach library,$(A1_SPARE_LIBS),--lib $(library)) \
	  $$(sed 's/^/--dont-use /' $(A1_PATCH_DIR)/dont_use.txt) -o $@ $< > $(A1_PATCH_DIR)/map.log 2>&1 \
	  || { tail -20 $(A1_PATCH_DIR)/map.log; exit 1; }
	@grep FLOW-040 $(A1_PATCH_DIR)/map.log

$(A1_PATCH_DIR)/edits.txt: $(A1_PATCH_DIR)/mapped.v scripts/a1_patch.py
	/usr/bin/python3 scripts/a1_patch.py edits $< $@

# Run one A1 session of laypnr and show its progress, or the end of a failed log. The log is named
# after the script, or after the third argument where one script serves two sessions.
define a1_session
	@echo "laypnr: $(1) $(3)"
	@FLOW_DIR=$(A1_DIR) A1_START=$(A1_START) A1_PATCH_DIR=$(A1_PATCH_DIR) $(2) \
	  laypnr -threads $(A1_THREADS) -exit flow/$(1).tcl > $(A1_DIR)/$(or $(3),$(1)).log 2>&1 \
	  || { tail -40 $(A1_DIR)/$(or $(3),$(1)).log; echo "laypnr: $(1) failed, see $(A1_DIR)/$(or $(3),$(1)).log"; exit 1; }
	@grep -E '^(A0|A1|Saved)' $(A1_DIR)/$(or $(3),$(1)).log | grep -v -E '^A1 (spare|swept|register|touched|scan: u_) ' || true
endef

# Netlist change on the spares, with the scan chains rewired
A1_EDIT_DB := $(A1_DIR)/7_a1_edit.odb
$(A1_EDIT_DB) $(A1_DIR)/7_a1_edit.def $(A1_DIR)/scan_chains.txt $(A1_DIR)/scan_lengths.f $(A1_DIR)/touched_nets.txt &: \
    $(A1_PATCH_DIR)/edits.txt $(A1_PATCH_DIR)/patch_ports.txt $(call stamp,a1-eco,flow/setup.tcl flow/a1_eco.tcl)
	$(call a1_session,a1_eco,A1_A0_CHAINS=$(A1_START)/$(notdir $(SCAN_CHAINS)))

# Routes of the touched nets alone, in a session where every other net is held
$(A1_DIR)/7_a1_routes.def $(A1_DIR)/routed_nets.txt &: $(A1_DIR)/7_a1_edit.def $(A1_DIR)/touched_nets.txt $(call stamp,a1-route,flow/setup.tcl flow/a1_route.tcl)
	$(call a1_session,a1_route)
	@grep -E 'Number of violations =' $(A1_DIR)/a1_route.log | tail -1

# A1's layout: A0's DEF with the new routes spliced in, then its database, netlist and parasitics
A1_DEF := $(A1_DIR)/7_a1.def
A1_DB := $(A1_DIR)/7_a1.odb
A1_NETLIST := $(A1_DIR)/7_a1.v
A1_GDS := $(A1_DIR)/7_a1.gds
A1_CHAINS := $(A1_DIR)/scan_chains.txt

$(A1_DEF): $(A1_DIR)/7_a1_routes.def $(A1_DIR)/routed_nets.txt $(A1_DIR)/7_a1_edit.def scripts/a1_splice.py
	/usr/bin/python3 scripts/a1_splice.py $(A1_DIR)/7_a1_edit.def $(A1_DIR)/7_a1_routes.def $(A1_DIR)/routed_nets.txt \
	  $(A1_START)/6_final.def $@ 2>&1 | tee $(A1_DIR)/a1_splice.log

$(A1_DB) $(A1_NETLIST) $(A1_DIR)/7_a1.spef &: $(A1_DEF) $(call stamp,a1-final,flow/setup.tcl flow/a1_final.tcl)
	$(call a1_session,a1_final,A1_LAYOUT=a1)

$(A1_DIR)/a0_latencies.txt: $(A1_START)/a0.sha $(call stamp,a1-a0-timing,flow/setup.tcl flow/a1_final.tcl)
	$(call a1_session,a1_final,A1_LAYOUT=a0,a0_final)

# Stream out from the A1 folder, which stands beside the flow's, so that the same paths hold
$(A1_GDS): $(A1_DEF) flow/gds.py
	GDS_DEF=$(A1_DEF) GDS_OUT=$@ klayout -zz -r flow/gds.py

# The floorplan and scan check reads a placed layout, so it is given A1 without fill and wires
A1_CHECK_DEF := $(A1_DIR)/7_a1_placed.def
$(A1_CHECK_DEF): $(A1_DEF) scripts/a1_check_view.py
	/usr/bin/python3 scripts/a1_check_view.py $< $@

# Compare A1 with A0: the wires of every untouched net, the cells, and the clock latencies
a1-compare: $(A1_DEF) $(A1_DB) $(A1_DIR)/a0_latencies.txt
	/usr/bin/python3 scripts/a1_compare.py $(A1_START)/6_final.def $(A1_DEF) $(A1_DIR)/routed_nets.txt \
	  $(A1_DIR)/a0_latencies.txt $(A1_DIR)/a1_latencies.txt 2>&1 | tee $(A1_DIR)/a1_compare.log

# Gather the figures of every A1 step into the stage's log, one line each
a1-layout: $(A1_DB) $(A1_GDS) $(A1_CHECK_DEF) a1-compare
	@grep -h -E '^(A0|A1|PASS|FAIL|Latency) ' $(addprefix $(A1_DIR)/,a1_eco.log a1_route.log a1_splice.log a1_final.log \
	  a0_final.log a1_compare.log) > $(A1_DIR)/7_a1.log
	@echo "a1: figures in $(A1_DIR)/7_a1.log"

.PHONY: a1-compare a1-layout

# Own checks of A1's final layout and netlist: floorplan and scan, the chain description, scan
# shift through every chain and memory BIST through the TAP
A1_SIM_DIR := $(A1_DIR)/sim
A1_CELL_MODELS := $(BUILD)/sim/cells/flavours.v
A1_MACRO_MODELS := $(foreach macro,$(MACROS),models/$(macro).v)
A1_TEST_REGISTERS := $(HANDOFF_COMMITTED)/idmap_test_registers.toml

# The layout is checked as it stands, and none is built here, so that a planted fault is not built over
a1-check-floorplan:
	CHECK_DEF=$(A1_CHECK_DEF) CHECK_FLOORPLAN_DEF=$(A1_START)/1_floorplan.def CHECK_CHAINS=$(A1_CHAINS) \
	  openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl

$(A1_DIR)/idmap_scan_chains.txt: $(A1_CHAINS) $(A1_NETLIST) scripts/chain_description.tcl
	tclsh scripts/chain_description.tcl $(A1_CHAINS) $(A1_NETLIST) $@

$(A1_SIM_DIR)/scan.log: $(A1_CELL_MODELS) $(A1_NETLIST) $(A1_DIR)/scan_lengths.f scripts/scan_shift_tb.sv $(A1_MACRO_MODELS)
	@mkdir -p $(@D)
	poppy sim --top scan_shift_tb --seed 1 -nospecify -f $(A1_DIR)/scan_lengths.f scripts/scan_shift_tb.sv \
	  $(A1_NETLIST) $(A1_MACRO_MODELS) $(A1_CELL_MODELS) 2>&1 | tee $@.new
	mv $@.new $@

$(A1_SIM_DIR)/bist.log: $(A1_CELL_MODELS) $(A1_NETLIST) scripts/bist_tap_tb.sv $(A1_TEST_REGISTERS) $(A1_MACRO_MODELS)
	@mkdir -p $(@D)
	$(call bist_run,$(A1_NETLIST) $(A1_MACRO_MODELS) $(A1_CELL_MODELS),$@.new)
	mv $@.new $@

a1-check-scan: $(A1_SIM_DIR)/scan.log $(A1_DIR)/idmap_scan_chains.txt

a1-check-bist: $(A1_SIM_DIR)/bist.log

# A1 from A0's routed layout, after the changed sources are made where eco/ has their rule
a1:
	@if [ -f eco/a1.mk ]; then $(MAKE) --no-print-directory a1-src; fi
	@$(MAKE) --no-print-directory a1-layout

.PHONY: a1 a1-check-floorplan a1-check-scan a1-check-bist

# Hand-off views of A1 in a folder of their own, each in a laypnr session of its own. The view
# sessions read 6_final.odb and 6_final.spef from FLOW_DIR, so A1's are copied under those names.
A1_VIEW_SOURCE := $(A1_DIR)/view
A1_HANDOFF_DIR := $(A1_DIR)/handoff
A1_HANDOFF_COMMITTED := handoff/$(GRADE)_a1
A1_HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(A1_HANDOFF_DIR)/idmap_$(mode).sdc)
A1_HANDOFF_MODELS := $(foreach corner,ss tt ff,$(A1_HANDOFF_DIR)/idmap_func_$(corner).lib) \
  $(foreach corner,ss ff,$(A1_HANDOFF_DIR)/idmap_shift_$(corner).lib)

$(A1_VIEW_SOURCE)/6_final.odb $(A1_VIEW_SOURCE)/6_final.spef &: $(A1_DB) $(A1_DIR)/7_a1.spef
	@mkdir -p $(A1_VIEW_SOURCE)
	cp $(A1_DB) $(A1_VIEW_SOURCE)/6_final.odb
	cp $(A1_DIR)/7_a1.spef $(A1_VIEW_SOURCE)/6_final.spef

define a1_view
	@mkdir -p $(A1_HANDOFF_DIR)
	@echo "laypnr: A1 $(2) $(3)"
	@$(1) FLOW_DIR=$(A1_VIEW_SOURCE) HANDOFF_DIR=$(A1_HANDOFF_DIR) laypnr -threads $(VIEW_THREADS) -exit flow/$(2).tcl \
	  > $(A1_HANDOFF_DIR)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(A1_HANDOFF_DIR)/$(2)_$(3).log; echo "laypnr: A1 $(2) failed, see $(A1_HANDOFF_DIR)/$(2)_$(3).log"; exit 1; }
	@grep '^Views' $(A1_HANDOFF_DIR)/$(2)_$(3).log
endef

$(A1_HANDOFF_DIR)/idmap_%.sdc: $(A1_VIEW_SOURCE)/6_final.odb $(CONSTRAINTS) $(DESIGN) flow/views_sdc.tcl
	$(call a1_view,VIEW_MODE=$*,views_sdc,$*)

$(A1_HANDOFF_DIR)/idmap_func_%.lib: $(A1_VIEW_SOURCE)/6_final.odb $(A1_HANDOFF_DIR)/idmap_func.sdc flow/views.tcl $(VIEW_TIMING_TCL)
	$(call a1_view,VIEW_MODE=func VIEW_CORNER=$* VIEW_TIMING_TCL=$(VIEW_TIMING_TCL),views,func_$*)

$(A1_HANDOFF_DIR)/idmap_shift_%.lib: $(A1_VIEW_SOURCE)/6_final.odb $(A1_HANDOFF_DIR)/idmap_shift.sdc flow/views.tcl $(VIEW_TIMING_TCL)
	$(call a1_view,VIEW_MODE=shift VIEW_CORNER=$* VIEW_TIMING_TCL=$(VIEW_TIMING_TCL),views,shift_$*)

$(A1_HANDOFF_DIR)/idmap.lef $(A1_HANDOFF_DIR)/idmap.v &: $(A1_VIEW_SOURCE)/6_final.odb flow/abstract.tcl
	$(call a1_view,,abstract,final)

$(A1_HANDOFF_DIR)/idmap_scan_chains.txt: $(A1_DIR)/idmap_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(A1_HANDOFF_DIR)/idmap_test_registers.toml: $(A1_SRC)/patched scripts/test_registers.tcl
	@mkdir -p $(@D)
	tclsh scripts/test_registers.tcl $(A1_SRC)/rtl $@

A1_HANDOFF_TEXT := $(A1_HANDOFF_DIR)/idmap.lef $(A1_HANDOFF_MODELS) $(A1_HANDOFF_SDCS) \
  $(A1_HANDOFF_DIR)/idmap_scan_chains.txt $(A1_HANDOFF_DIR)/idmap_test_registers.toml

a1-handoff-views: $(A1_HANDOFF_TEXT) $(A1_HANDOFF_DIR)/idmap.v

# Copy A1's small text views into its committed folder, after make a1-handoff-views
a1-handoff-refresh: $(A1_HANDOFF_TEXT)
	@mkdir -p $(A1_HANDOFF_COMMITTED)
	cp $(A1_HANDOFF_TEXT) $(A1_HANDOFF_COMMITTED)/
	@! grep -l -i -E 'gatesyn|laypnr|poppy|eqcheck' $(addprefix $(A1_HANDOFF_COMMITTED)/,$(notdir $(A1_HANDOFF_TEXT))) \
	  || { echo "a1-handoff-refresh: a view names its tool"; exit 1; }

.PHONY: a1-handoff-views a1-handoff-refresh

# A1's cells with the spares it uses in red, drawn by OpenROAD as the flow's pictures are. The
# wires are left out, since one of their colours is close to the marks'.
A1_PICTURE := runs/$(GRADE)_a1_spares.png
a1-picture: $(A1_DEF)
	PICTURE_DEF=$(A1_DEF) PICTURE=$(A1_DIR)/7_a1.png \
	  PICTURE_MARK="$$(awk '$$1 == "A1" && $$2 == "spare" && $$4 ~ /^spare_/ {print $$4}' $(A1_DIR)/7_a1.log | tr '\n' ' ')" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit flow/picture.tcl
	/usr/bin/python3 flow/picture_palette.py $(A1_DIR)/7_a1.png $(A1_PICTURE) $(A1_DIR)/7_a1.png.marks

.PHONY: a1-picture

# idmap block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

TOP := idmap

# Speed grade: idmap at 800 MHz, idmap_1g at 1 GHz. Each grade has its own design description,
# sign-off configuration, build folder and committed hand-off views. The core clock period of
# every constraint, simulation and power view is the one that the grade's description gives.
GRADE := idmap
GRADES := idmap idmap_1g
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif
DESIGN_idmap := design.json
DESIGN_idmap_1g := design_1g.json
DESIGN := $(DESIGN_$(GRADE))
CLOCK_PERIOD_NS := $(shell /usr/bin/python3 -c 'import json, sys; \
  print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' $(DESIGN))
ifeq ($(CLOCK_PERIOD_NS),)
$(error no core clock period in $(DESIGN))
endif
export CLOCK_PERIOD_PS := $(shell /usr/bin/python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' $(CLOCK_PERIOD_NS))
BUILD := build/$(GRADE)
HANDOFF_COMMITTED := handoff/$(GRADE)

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACROS := fakeregfile_128x64 fakeregfile_64x64

# The 128x64 abstract is a build-time copy whose supply bars clear its pins (flow/macro_lef.tcl)
export MACRO_LEFS := $(BUILD)/views/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Cell libraries by corner, regular threshold first
corner_libs = $(foreach flavour,R L SL,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_$(1)_nldm_211120.lib.gz)
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)
export TYPICAL_LIBS := $(call corner_libs,TT)

# Sources
RTL_FILES := $(sort $(wildcard rtl/*.sv))
export FLOW_SDC := constraints/$(TOP)_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# Results
SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export FLOW_DIR := $(BUILD)/flow
export PLACED_DEF := $(FLOW_DIR)/3_place.def
export PLACED_NETLIST := $(FLOW_DIR)/3_place.v
export SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
export FINAL_DEF := $(FLOW_DIR)/6_final.def
export FINAL_GDS := $(FLOW_DIR)/6_final.gds
MACRO_POWER_LIBS := $(foreach macro,$(MACROS),$(BUILD)/views/$(macro).lib)
SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_CORES := 4

# Content stamps
# A stage's result depends on build/stamps/NAME.sha, which is rewritten only when the
# content of the stage's inputs (or the third argument, such as a tool version) changes.
# Each stamp is remade on every call, after its inputs.
STAMPS := $(BUILD)/stamps
define stamp_rule
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2) /dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endef
stamp = $(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMPS)/$(1).sha

.PHONY: FORCE
FORCE:

# Flip-flops behind each clock gate of the RTL, listed by Yosys, and the bind file of the
# closed gate check
GATE_DIR := $(BUILD)/gates
GATE_MODELS := $(foreach macro,$(MACROS),models/$(macro).v)

$(GATE_DIR)/gate_bind.sv $(GATE_DIR)/gate_registers.tsv &: scripts/gate_registers.py scripts/kit_cell_stubs.v \
    $(RTL_FILES) $(GATE_MODELS)
	python3 scripts/gate_registers.py --out $(GATE_DIR) --models $(GATE_MODELS) --rtl $(RTL_FILES)

# Tool rules, the layout's first since the checks name its results
FIRST_RULES := tools/pnr.mk tools/synth.mk
include $(wildcard $(FIRST_RULES))
include $(filter-out $(FIRST_RULES),$(sort $(wildcard tools/*.mk)))

# Macro power views
$(MACRO_POWER_LIBS): $(call stamp,views,scripts/macro_power_view.tcl $(MACRO_LIBS),clock $(CLOCK_PERIOD_PS) ps)
	@mkdir -p $(@D)
	tclsh scripts/macro_power_view.tcl $(LIB_DIR)/$(notdir $@) $@ $(CLOCK_PERIOD_PS)

.PHONY: synth views floorplan place equivalence rtl-equivalence bench bench-only early early-synth check check-slvt check-spares hold-causes model ci signoff signoff-run eco-signoff clean

synth: $(SYNTH_NETLIST)
	tclsh scripts/slvt_share.tcl $(SYNTH_NETLIST)

views: $(MACRO_POWER_LIBS) $(MACRO_LEF_VIEW)

# Testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Testbench alone at the grade's core period
bench-only:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench-only

# Constraints and taps on the placed design
early: $(PLACED_DEF) views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Constraints on the synthesized netlist, before any layout
early-synth: $(SYNTH_NETLIST) views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early-synth

# Project checks of the placed design
check: check-floorplan $(PLACED_NETLIST)
	tclsh scripts/slvt_share.tcl $(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(PLACED_DEF)

# Spare modules, their ties and their reach, on the routed layout unless SPARES_DEF names another.
# The layout is checked as it stands, and none is built here, so that a planted fault is not built over.
SPARES_DEF := $(FINAL_DEF)
SPARES_LEFS := $(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
check-spares:
	/usr/bin/python3 scripts/check_spares.py $(SPARES_DEF) $(SPARES_LEFS)

# Threshold mix of the final netlist, after the repairs of the clock tree and routing. The netlist
# is counted as it stands, and none is built here, so that a planted fault is not built over.
check-slvt:
	tclsh scripts/slvt_share.tcl $(FLOW_DIR)/6_final.v

# Hold buffers of the routed layout by the pins they delay, outside CI
hold-causes:
	HOLD_DEF=$(FINAL_DEF) openroad -no_splash -threads 1 -exit scripts/hold_causes.tcl | grep '^hold_causes'

# Revision B0's RTL (release 1.3) with each clock gate taken as a wire, proved equal register by
# register to revision A1's RTL (the commit that took in its read time-out), outside CI. Both
# sides come from their commits, since later revisions change behaviour at the ports.
RTL_REFERENCE := c7986fa
RTL_GATED := 05e5ac0
RTL_EQUIVALENCE_DIR := $(BUILD)/rtl_equivalence
rtl-equivalence:
	rm -rf $(RTL_EQUIVALENCE_DIR) && mkdir -p $(RTL_EQUIVALENCE_DIR)/reference $(RTL_EQUIVALENCE_DIR)/gated
	git archive $(RTL_REFERENCE) rtl | tar -x -C $(RTL_EQUIVALENCE_DIR)/reference
	git archive $(RTL_GATED) rtl | tar -x -C $(RTL_EQUIVALENCE_DIR)/gated
	python3 scripts/rtl_equivalence.py --out $(RTL_EQUIVALENCE_DIR) --models $(GATE_MODELS) \
	  --reference $(RTL_EQUIVALENCE_DIR)/reference/rtl/*.sv --rtl $(RTL_EQUIVALENCE_DIR)/gated/rtl/*.sv 2>&1 \
	  | tee $(RTL_EQUIVALENCE_DIR)/result.txt

# Protocol models, outside CI
model:
	model/run_models.sh

# Run steps one after another even where one fails, and count them on the last line
run_steps = passed=0; failed=0; \
	for step in $(1); do \
	  echo "$(2): $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "$(2): $$step passed"; \
	  else failed=$$((failed + 1)); echo "$(2): $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The 800 MHz grade's bench and layout steps, then the 1 GHz grade's bench and its flow through
# placement. Coverage and mutants run at 800 MHz only, since the RTL is one for both grades. The bench runs at both periods, because its waits across
# clocks must hold at either.
CI_STEPS := bench place equivalence early check
CI_GRADE_STEPS := bench-only place equivalence early check
ci:
	@$(call run_steps,$(CI_STEPS) $(foreach step,$(CI_GRADE_STEPS),grade-1g-$(step)),ci)

# Run a step for the 1 GHz grade from the command line of the 800 MHz one
grade-1g-%:
	$(MAKE) --no-print-directory GRADE=idmap_1g $*

# The whole sign-off on the final layout, and the project's own checks
# The layout to GDS comes first, since the abstract check reads it. The hand-off views are built
# and checked ahead of the sign-off command, which compares them with the committed ones. The
# IR figures for the hand-off read its report, so they come after it. The power groups come
# before it too, because its fault check reads their tables.
SIGNOFF_STEPS := route equivalence check check-slvt check-spares check-trst check-reset-x check-bist check-scan check-monitors check-gates \
  handoff-views handoff-test check-handoff power-groups signoff-run handoff-ir
signoff:
	@$(call run_steps,$(SIGNOFF_STEPS),signoff)

# An ECO round's layout, held by the ECO configuration to the routed layout it started from.
# The ECO's margins come from make's command line (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN).
ECO_CHECKS := frozen,placement,macros,grid,routing,drc,lvs,parasitics,corners,slack,electrical,equiv
eco-signoff: eco views $(SYNTH_NETLIST)
	signoff run signoff/$(GRADE)_eco.toml -j $(SIGNOFF_CORES) --only $(ECO_CHECKS) --out $(BUILD)/signoff/eco

# SIGNOFF_ARGS passes options such as --record to the sign-off command
signoff-run: views $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/whole $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/views $(STAMPS) $(BUILD)/signoff $(BUILD)/equivalence $(BUILD)/sim

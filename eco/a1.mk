# Revision A1: the patched sources and their bench

# Patched copy of the A0 sources, for both grades
A1_SRC := build/a1_src
A1_PATCHES := eco/a1_rtl.patch eco/a1_model.patch eco/a1_bench.patch
A1_MODEL_FILES := model/idmap_ref.sv
A1_BENCH_FILES := $(sort $(wildcard tb/*.sv))
A1_SRC_INPUTS := $(A1_PATCHES) $(RTL_FILES) $(A1_MODEL_FILES) $(A1_BENCH_FILES) design.json design_1g.json \
  eco/a1_design.py eco/a1.mk
A1_CONFIG := signoff/$(GRADE)_a1.toml

# Rewrite the stamp only when the content of a patch or a source changes
$(A1_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(A1_SRC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "a1-src: sources or patches changed"; fi

# Copy the sources, apply each patch exactly, and write a design description for each grade
$(A1_SRC)/patched: $(A1_SRC)/inputs.sha
	rm -rf $@ $(A1_SRC)/rtl $(A1_SRC)/model $(A1_SRC)/tb $(A1_SRC)/design.json $(A1_SRC)/design_1g.json
	mkdir -p $(A1_SRC)/rtl $(A1_SRC)/model $(A1_SRC)/tb
	cp $(RTL_FILES) $(A1_SRC)/rtl/
	cp $(A1_MODEL_FILES) $(A1_SRC)/model/
	cp $(A1_BENCH_FILES) $(A1_SRC)/tb/
	@for patch in $(A1_PATCHES); do \
	  echo "a1-src: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(A1_SRC) < $$patch \
	    || { echo "a1-src: FAIL $$patch does not apply to the A0 sources"; exit 1; }; \
	done
	/usr/bin/python3 eco/a1_design.py design.json $(A1_SRC) $(A1_SRC)/design.json
	/usr/bin/python3 eco/a1_design.py design_1g.json $(A1_SRC) $(A1_SRC)/design_1g.json
	touch $@

a1-src: $(A1_SRC)/patched

# Testbench, coverage and mutants on the patched copy at the grade's core period
a1-bench: a1-src
	signoff run $(A1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/a1-bench

# Testbench alone, which CI runs at 1.25 ns
a1-bench-only: a1-src
	signoff run $(A1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/a1-bench-only

.PHONY: a1-src a1-bench a1-bench-only

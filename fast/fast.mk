# THE 1.6 GHZ GRADE OF THE COMPACT DERIVATIVE
# The grade's RTL is release 1.2.1's patched copy with the grade's own change
# set on top (FAST_PATCHES), made in a folder of its own, so that rtl/, tb/
# and 1.2.1's copy stay as they are. Its layout is built with OUTLINE=fast.
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := fast/feature_write_stage.patch fast/motion_bank_stage.patch

.PHONY: fast-src fast-bench
fast-src: $(FAST_SRC)/stamp

$(FAST_SRC)/stamp: $(ECO_SRC)/stamp $(FAST_PATCHES)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The grade's synthesis rule stands with the others in tools/synth.mk
# (fast-synth, FAST_SYNTH_NETLIST).

# BENCH
# The locked bench, coverage and mutants on the grade's RTL, at the block's bars
fast-bench: fast-src
	signoff run signoff/kingklip_roi_compact_fast.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/fast_bench 2>&1 | tee build/fast_bench.log

# FEATURE STORE UNIT BENCH
# The grade's feature store alone, with the pending count, the field end and
# the pass's reads driven by the bench, and then each faulty copy of
# FEATURE_STORE_FAULTS, which the bench must fail. A copy counts as failed
# only on the bench's own verdict, so that a copy that does not build is not
# taken for a caught fault.
FEATURE_STORE_DIR := $(FAST_DIR)/feature_store_tb
FEATURE_STORE_BENCH := fast/feature_store_tb.sv
FEATURE_STORE_PARTS := tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_L.v rtl/clock_gate.sv rtl/sram_256x256.sv
FEATURE_STORE_FAULTS := $(addprefix tests/cases/feature_store_,write_late_1.patch write_late_2.patch \
  map_end_early_1.patch map_end_early_2.patch)

.PHONY: fast-feature-store fast-feature-store-faults

fast-feature-store: fast-src
	rm -rf $(FEATURE_STORE_DIR)/grade
	mkdir -p $(FEATURE_STORE_DIR)/grade
	printf '%s\n' $(addprefix $(FAST_SRC)/,$(FEATURE_STORE_PARTS)) $(FAST_SRC)/rtl/feature_store.sv \
	  $(FEATURE_STORE_BENCH) > $(FEATURE_STORE_DIR)/grade/files.f
	$(call unit-sim,$(FEATURE_STORE_DIR)/grade/files.f,feature_store_tb,$(FEATURE_STORE_DIR)/grade/run.log); \
	  status=$$?; grep '^pass ' $(FEATURE_STORE_DIR)/grade/run.log; tail -n 1 $(FEATURE_STORE_DIR)/grade/run.log; \
	  [ $$status -eq 0 ] && grep -q '^FEATURE STORE PASS' $(FEATURE_STORE_DIR)/grade/run.log

fast-feature-store-faults: fast-feature-store $(FEATURE_STORE_FAULTS)
	status=0; for fault in $(FEATURE_STORE_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(FEATURE_STORE_DIR)/$$name; log=$$dir/run.log; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(FAST_SRC)/rtl/feature_store.sv $$dir/rtl/; \
	  if ! patch -s -p1 -d $$dir < $$fault || cmp -s $(FAST_SRC)/rtl/feature_store.sv $$dir/rtl/feature_store.sv; then \
	    echo "$$name: copy not made"; status=1; continue; fi; \
	  printf '%s\n' $(addprefix $(FAST_SRC)/,$(FEATURE_STORE_PARTS)) $$dir/rtl/feature_store.sv \
	    $(FEATURE_STORE_BENCH) > $$dir/files.f; \
	  $(call unit-sim,$$dir/files.f,feature_store_tb,$$log); \
	  first=$$(grep -m 1 '^FEATURE STORE FAIL' $$log); \
	  if grep -q '^FEATURE STORE PASS' $$log; then echo "$$name: passed the bench"; status=1; \
	  elif [ -n "$$first" ]; then echo "$$name: failed, $${first#FEATURE STORE FAIL }"; \
	  else echo "$$name: no verdict, see $$log"; status=1; fi; \
	done; exit $$status

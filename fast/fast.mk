# THE 1.6 GHZ GRADE OF THE COMPACT DERIVATIVE
# The grade's RTL is release 1.2.1's patched copy with the grade's own change
# set on top (FAST_PATCHES), made in a folder of its own, so that rtl/, tb/
# and 1.2.1's copy stay as they are. Its layout is built with OUTLINE=fast.
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := fast/feature_write_stage.patch fast/motion_bank_stage.patch

.PHONY: fast-src fast-bench fast-lanes fast-four-state fast-gatesim fast-gatesim-fault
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

# LANES 4 AND 8
# The grade's runs of fast/design.json at LANES 4 and 8, with cases generated
# at each, as for 1.2.1
FAST_SIM_DIR ?= build/fast_sim
FAST_DESIGN ?= fast/design.json

fast-lanes: fast-src
	python3 scripts/run_lanes.py 4 8 --design $(FAST_DESIGN) --out $(FAST_SIM_DIR)/lanes --threads $(SIM_THREADS)

# FOUR-STATE RUNS
# The grade's runs in the four-state simulator at 625 ps, every register
# starting unknown (bench-runs in tools/sim.mk)
fast-four-state: fast-src
	$(MAKE) --no-print-directory bench-runs BENCH_RUNS_DESIGN=$(FAST_DESIGN) BENCH_RUNS_DIR=$(FAST_SIM_DIR)/four_state

# GATE-LEVEL RUNS
# The grade's bench on its routed netlist with the kit's cell models, without
# timing and with scan held off. FAST_GATESIM_TESTS keeps some of the runs.
# The netlist is not made here, so that a copy serves without the layout:
# make OUTLINE=fast build/fast/kingklip_roi/final.v writes it from the final
# database.
FAST_NETLIST ?= $(FAST_DIR)/$(DESIGN)/final.v
FAST_GATESIM_TESTS ?=

fast-gatesim: fast-src
	$(MAKE) --no-print-directory bench-runs BENCH_RUNS_DESIGN=$(FAST_DESIGN) BENCH_RUNS_DIR=$(FAST_SIM_DIR)/gates \
	  BENCH_RUNS_NETLIST=$(FAST_NETLIST) BENCH_RUNS_TESTS='$(FAST_GATESIM_TESTS)'

# The same bench on a copy of the netlist with the D pin of one output
# register tied low. The rule passes only when the workload run ends in
# BENCH FAIL, so a copy that does not build or run is no catch.
FAST_FAULT_DIR := $(FAST_SIM_DIR)/fault
FAST_FAULT_REGISTER ?= u_roi_out.roi_tdata[0]$$_DFFE_PP_

fast-gatesim-fault: fast-src
	mkdir -p $(FAST_FAULT_DIR)
	python3 scripts/netlist_fault.py $(FAST_NETLIST) --instance '$(FAST_FAULT_REGISTER)' --pin D --value 0 \
	  --out $(FAST_FAULT_DIR)/final.v
	if $(MAKE) --no-print-directory bench-runs BENCH_RUNS_DESIGN=$(FAST_DESIGN) BENCH_RUNS_DIR=$(FAST_FAULT_DIR)/gates \
	  BENCH_RUNS_NETLIST=$(FAST_FAULT_DIR)/final.v BENCH_RUNS_TESTS=workload; then \
	  echo "fast-gatesim-fault: FAIL, the faulty netlist passed"; exit 1; fi
	grep -m 1 '^BENCH FAIL' $(FAST_FAULT_DIR)/gates/test-workload.log
	echo "fast-gatesim-fault: PASS, the faulty netlist fails the workload run"

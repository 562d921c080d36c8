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

# DISPLACEMENT READ MONITOR
# The monitor is bound into box_prop, which sign-off's bench may not do, so
# it runs here in the four-state simulator. Every run of fast/design.json
# must pass on the grade's copy and fail on the monitor's message on a copy
# with FAST_FAULT_PATCH applied.
FAST_MONITOR := tests/monitors/displacement_read_check.sv
FAST_FAULT_PATCH ?= tests/cases/propagate_request_reset_fault.patch
FAST_FAULT_DIR ?= build/fast/bench_fault
FAST_FAULT_MESSAGE := displacement word with no read granted three edges before

.PHONY: fast-bench-fault
fast-bench-fault: fast-src $(FAST_MONITOR) $(FAST_FAULT_PATCH)
	rm -rf $(FAST_FAULT_DIR)
	for version in right wrong; do dir=$(FAST_FAULT_DIR)/$$version; mkdir -p $$dir; \
	  cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $$dir/ || exit 1; \
	  printf '%s\n' $$dir/tb/models/*.v $$dir/rtl/*.sv $$dir/tb/kingklip_roi_tb.sv $(FAST_MONITOR) > $$dir/files.f; \
	done
	patch -s -p1 -d $(FAST_FAULT_DIR)/wrong < $(FAST_FAULT_PATCH)
	! cmp -s $(FAST_FAULT_DIR)/right/rtl/motion_acc.sv $(FAST_FAULT_DIR)/wrong/rtl/motion_acc.sv

# runs of the grade's bench, with the first clock's period as sign-off adds it
	python3 -c 'import json, sys; bench = json.load(open(sys.argv[1])); period = bench["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{plusargs} +period_ns={period}" for plusargs in bench["bench"]["plusargs"]))' \
	  fast/design.json > $(FAST_FAULT_DIR)/plusargs.txt

# the right copy passes every run, the wrong one fails every run on the monitor
	status=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/ +period_ns=.*//' | tr -d '+' | tr ' =' '_-'); \
	  for version in right wrong; do log=$(FAST_FAULT_DIR)/$$version/$$name.log; \
	    $(call four_state_run,$(FAST_FAULT_DIR)/$$version/files.f,$$plusargs,$$log); run=$$?; \
	    if grep -qF '$(FAST_FAULT_MESSAGE)' $$log; then seen=monitor; else seen="$$(tail -n 1 $$log)"; fi; \
	    echo "$$version $$name: exit $$run, $$seen"; \
	    if [ $$version = right ] && { [ $$run -ne 0 ] || [ "$$seen" != "BENCH PASS" ]; }; then status=1; fi; \
	    if [ $$version = wrong ] && { [ $$run -eq 0 ] || [ "$$seen" != monitor ]; }; then status=1; fi; \
	  done; \
	done < $(FAST_FAULT_DIR)/plusargs.txt; \
	[ $$status -eq 0 ] && echo "fast-bench-fault PASS" || { echo "fast-bench-fault FAIL"; exit 1; }

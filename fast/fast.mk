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

# DISPLACEMENT READ MONITOR
# The monitor is bound into box_prop, which sign-off's bench may not do, so
# it runs here in the four-state simulator. Every run of fast/design.json
# must pass on the grade's copy and fail on the monitor's message on a copy
# with FAST_FAULT_PATCH applied.
FAST_MONITOR := tests/monitors/displacement_read_check.sv
FAST_FAULT_PATCH ?= tests/cases/propagate_request_reset_fault.patch
FAST_BENCH_FAULT_DIR ?= build/fast/bench_fault
FAST_FAULT_MESSAGE := displacement word with no read granted three edges before

.PHONY: fast-bench-fault
fast-bench-fault: fast-src $(FAST_MONITOR) $(FAST_FAULT_PATCH)
	rm -rf $(FAST_BENCH_FAULT_DIR)
	for version in right wrong; do dir=$(FAST_BENCH_FAULT_DIR)/$$version; mkdir -p $$dir; \
	  cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $$dir/ || exit 1; \
	  printf '%s\n' $$dir/tb/models/*.v $$dir/rtl/*.sv $$dir/tb/kingklip_roi_tb.sv $(FAST_MONITOR) > $$dir/files.f; \
	done
	patch -s -p1 -d $(FAST_BENCH_FAULT_DIR)/wrong < $(FAST_FAULT_PATCH)
	! cmp -s $(FAST_BENCH_FAULT_DIR)/right/rtl/motion_acc.sv $(FAST_BENCH_FAULT_DIR)/wrong/rtl/motion_acc.sv

# runs of the grade's bench, with the first clock's period as sign-off adds it
	python3 -c 'import json, sys; bench = json.load(open(sys.argv[1])); period = bench["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{plusargs} +period_ns={period}" for plusargs in bench["bench"]["plusargs"]))' \
	  fast/design.json > $(FAST_BENCH_FAULT_DIR)/plusargs.txt

# the right copy passes every run, the wrong one fails every run on the monitor
	status=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/ +period_ns=.*//' | tr -d '+' | tr ' =' '_-'); \
	  for version in right wrong; do log=$(FAST_BENCH_FAULT_DIR)/$$version/$$name.log; \
	    $(call four_state_run,$(FAST_BENCH_FAULT_DIR)/$$version/files.f,$$plusargs,$$log); run=$$?; \
	    if grep -qF '$(FAST_FAULT_MESSAGE)' $$log; then seen=monitor; else seen="$$(tail -n 1 $$log)"; fi; \
	    echo "$$version $$name: exit $$run, $$seen"; \
	    if [ $$version = right ] && { [ $$run -ne 0 ] || [ "$$seen" != "BENCH PASS" ]; }; then status=1; fi; \
	    if [ $$version = wrong ] && { [ $$run -eq 0 ] || [ "$$seen" != monitor ]; }; then status=1; fi; \
	  done; \
	done < $(FAST_BENCH_FAULT_DIR)/plusargs.txt; \
	[ $$status -eq 0 ] && echo "fast-bench-fault PASS" || { echo "fast-bench-fault FAIL"; exit 1; }

# SURVIVING MUTANTS
# Sign-off's mutant run leaves these alive on the grade's flattened design.
# Each is made again as a patch on the grade's copy (number:patch).
FAST_SURVIVORS := 9:tests/cases/feature_gate_open_fault.patch 94:tests/cases/track_word_load_fault.patch \
  97:tests/cases/output_stale_reset_fault.patch 104:tests/cases/propagate_request_reset_fault.patch
FAST_SURVIVOR_PATCHES := $(foreach survivor,$(FAST_SURVIVORS),$(lastword $(subst :, ,$(survivor))))
FAST_BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("fast/design.json"))["clocks"][0]["period_ns"])')

# The grade's copy with a patch: $(call fast_copy,PATCH,FOLDER)
fast_copy = rm -rf $(2) && mkdir -p $(2) && cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(2)/ && patch -s -p1 -d $(2) < $(1)

.PHONY: fast-port-traces fast-read-clocks

# PORT TRACES
# Every output port is sampled on every clk_core edge of each run of
# fast/design.json, on the grade's copy, on each survivor's copy and on a
# control copy. A survivor whose trace differs from the original's in any run
# fails the step, because the bench could then be made to catch it. The
# control copy reads back the feature origin bit inverted, and it must differ
# in some run, or the comparison is not working.
FAST_TRACE_DIR ?= build/fast/port_traces
FAST_TRACE_CONTROL := tests/cases/feature_origin_fault.patch
FAST_TRACE_JOBS ?= 4
FAST_TRACE_VERSIONS := original $(foreach survivor,$(FAST_SURVIVORS),mutant-$(firstword $(subst :, ,$(survivor)))) control

fast-port-traces: fast-src tests/monitors/port_trace.sv scripts/compare_traces.py $(FAST_SURVIVOR_PATCHES) $(FAST_TRACE_CONTROL)
	rm -rf $(FAST_TRACE_DIR)
	mkdir -p $(FAST_TRACE_DIR)/original
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_TRACE_DIR)/original/
	for survivor in $(FAST_SURVIVORS); do \
	  $(call fast_copy,$${survivor#*:},$(FAST_TRACE_DIR)/mutant-$${survivor%%:*}) || exit 1; \
	done
	$(call fast_copy,$(FAST_TRACE_CONTROL),$(FAST_TRACE_DIR)/control)
	for version in $(FAST_TRACE_VERSIONS); do dir=$(FAST_TRACE_DIR)/$$version; \
	  printf '%s\n' $$dir/tb/models/*.v $$dir/rtl/*.sv $$dir/tb/kingklip_roi_tb.sv tests/monitors/port_trace.sv > $$dir/files.f; \
	done
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  fast/design.json > $(FAST_TRACE_DIR)/plusargs.txt
	$(MAKE) --no-print-directory -j $(FAST_TRACE_JOBS) SIM_THREADS=1 \
	  $(foreach version,$(FAST_TRACE_VERSIONS),$(FAST_TRACE_DIR)/$(version)/traced)

# each copy against the original, run by run
	status=0; control=0; runs=0; \
	for version in $(filter-out original,$(FAST_TRACE_VERSIONS)); do \
	  while read -r plusargs; do name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); \
	    result=$$(python3 scripts/compare_traces.py --top $(FAST_SRC)/rtl/kingklip_roi.sv \
	      $(FAST_TRACE_DIR)/original/$$name.trace $(FAST_TRACE_DIR)/$$version/$$name.trace); compared=$$?; \
	    echo "$$version $$name: $$(tail -n 1 $(FAST_TRACE_DIR)/$$version/$$name.log), $$result"; \
	    case $$version:$$compared in \
	      control:1) control=$$((control + 1)) ;; \
	      control:0|mutant-*:0) ;; \
	      *) status=1 ;; \
	    esac; \
	  done < $(FAST_TRACE_DIR)/plusargs.txt; \
	done; \
	while read -r plusargs; do name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); runs=$$((runs + 1)); \
	  if [ "$$(cat $(FAST_TRACE_DIR)/original/$$name.exit)" != 0 ] || [ "$$(tail -n 1 $(FAST_TRACE_DIR)/original/$$name.log)" != "BENCH PASS" ]; then \
	    echo "original $$name: the bench fails, see $(FAST_TRACE_DIR)/original/$$name.log"; status=1; fi; \
	done < $(FAST_TRACE_DIR)/plusargs.txt; \
	echo "control copy: differs in $$control of $$runs runs"; \
	[ $$runs -gt 0 ] && [ $$control -gt 0 ] && [ $$status -eq 0 ] && echo "fast-port-traces PASS" || { echo "fast-port-traces FAIL"; exit 1; }

# The runs of one copy, one thread each, so that FAST_TRACE_JOBS copies run at once
$(FAST_TRACE_DIR)/%/traced:
	while read -r plusargs; do name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); \
	  $(call four_state_run,$(@D)/files.f,$$plusargs +period_ns=$(FAST_BENCH_PERIOD) +port_trace=$(@D)/$$name.trace,$(@D)/$$name.log,port_trace); \
	  echo $$? > $(@D)/$$name.exit; \
	done < $(FAST_TRACE_DIR)/plusargs.txt
	touch $@

# FEATURE MACRO CLOCKS
# make read-clocks on the grade's copy, which must pass, and on the copies of
# the survivors that clock a feature macro with no access, which must fail on
# the monitor at their own macro alone (number:bank:half). The errors run
# reads no feature, which the monitor refuses, so it is left out.
FAST_READ_CLOCKS_DIR ?= build/fast/read_clocks
FAST_READ_CLOCKS_FAULTS := 9:0:0 97:3:0

fast-read-clocks: fast-src tests/monitors/feature_clock_monitor.sv $(FAST_SURVIVOR_PATCHES)
	rm -rf $(FAST_READ_CLOCKS_DIR)
	mkdir -p $(FAST_READ_CLOCKS_DIR)/original
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_READ_CLOCKS_DIR)/original/
	for fault in $(FAST_READ_CLOCKS_FAULTS); do mutant=$${fault%%:*}; \
	  patch=$$(for survivor in $(FAST_SURVIVORS); do [ $${survivor%%:*} = $$mutant ] && echo $${survivor#*:}; done); \
	  [ -n "$$patch" ] || { echo "mutant $$mutant is not in FAST_SURVIVORS"; exit 1; }; \
	  $(call fast_copy,$$patch,$(FAST_READ_CLOCKS_DIR)/mutant-$$mutant) || exit 1; \
	done

# the copies side by side, one thread each
	runs=$$(python3 -c 'import json, sys; print(" ".join(repr(plusargs) for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
	  if not plusargs.startswith("+test=errors ")))' fast/design.json); \
	for version in original $(foreach fault,$(FAST_READ_CLOCKS_FAULTS),mutant-$(firstword $(subst :, ,$(fault)))); do \
	  $(MAKE) --no-print-directory -f tools/sim.mk read-clocks READ_CLOCKS_RTL=$(FAST_READ_CLOCKS_DIR)/$$version/rtl \
	    READ_CLOCKS_BENCH=$(FAST_READ_CLOCKS_DIR)/$$version/tb/kingklip_roi_tb.sv READ_CLOCKS_DIR=$(FAST_READ_CLOCKS_DIR)/$$version \
	    READ_CLOCKS_RUNS="$$runs" READ_CLOCKS_PERIOD=$(FAST_BENCH_PERIOD) SIM_THREADS=1 \
	    > $(FAST_READ_CLOCKS_DIR)/$$version.log 2>&1 & \
	done; wait

# every run passes the bench, and the monitor fails on the faulty macro alone
	status=0; runs=0; \
	for log in $(FAST_READ_CLOCKS_DIR)/original/test-*.log; do runs=$$((runs + 1)); \
	  echo "original $$(basename $$log .log): $$(grep -E '^(BENCH|MONITOR) (PASS|FAIL)' $$log | tr '\n' ' ')"; \
	  grep -q '^BENCH PASS' $$log && grep -q '^MONITOR PASS' $$log || status=1; \
	done; \
	for fault in $(FAST_READ_CLOCKS_FAULTS); do mutant=$${fault%%:*}; place=$${fault#*:}; \
	  bank=$${place%%:*}; half=$${place#*:}; caught=0; total=0; \
	  for log in $(FAST_READ_CLOCKS_DIR)/mutant-$$mutant/test-*.log; do total=$$((total + 1)); \
	    echo "mutant-$$mutant $$(basename $$log .log): $$(grep -E '^BENCH (PASS|FAIL)|^MONITOR FAIL bank' $$log | tr '\n' ' ')"; \
	    if grep -q '^BENCH PASS' $$log && grep -q "^MONITOR FAIL bank $$bank half $$half: " $$log \
	      && [ $$(grep -c '^MONITOR FAIL bank' $$log) -eq 1 ]; then caught=$$((caught + 1)); fi; \
	  done; \
	  echo "mutant $$mutant: read-clocks fails on bank $$bank half $$half in $$caught of $$total runs"; \
	  [ $$total -eq $$runs ] && [ $$caught -eq $$total ] || status=1; \
	done; \
	[ $$runs -gt 0 ] && [ $$status -eq 0 ] && echo "fast-read-clocks PASS" || { echo "fast-read-clocks FAIL"; exit 1; }

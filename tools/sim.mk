# SIMULATION
# Four-state runs in poppy. The runs at other LANES use Verilator, as sign-off does.
XRESET_RTL ?= rtl
XRESET_DIR ?= build/xreset
XRESET_SEED ?= 1
SIM_THREADS ?= 4

# One run in the four-state simulator: $(call four_state,FILE_LIST,TOPS,SEED,PLUSARGS,LOG)
four_state = poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --seed $(3) --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) < /dev/null > $(5) 2>&1

# One bench run: $(call four_state_run,FILE_LIST,PLUSARGS,LOG[,MORE_TOPS])
four_state_run = $(call four_state,$(1),kingklip_roi_tb $(4),1,$(2),$(3))

.PHONY: lanes xreset bench-four-state read-clocks eco-four-state eco-read-clocks

lanes:
	python3 scripts/run_lanes.py 4 8

# No control output unknown after a minimum reset from an unknown state.
# XRESET_RTL names another copy of the RTL, such as one with a reset taken out.
xreset:
	mkdir -p $(XRESET_DIR)
	printf '%s\n' $(wildcard tb/models/*.v) $(wildcard $(XRESET_RTL)/*.sv) tb/xreset_tb.sv > $(XRESET_DIR)/files.f
	poppy sim -f $(XRESET_DIR)/files.f --top xreset_tb --seed $(XRESET_SEED) --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(XRESET_DIR)/xreset.log 2>&1; \
	  status=$$?; tail -n 3 $(XRESET_DIR)/xreset.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XRESET PASS' $(XRESET_DIR)/xreset.log; then exit 1; fi

# A unit bench in the four-state simulator, as $(call unit-sim,FILE LIST,TOP,LOG).
# The bench's verdict is read from the log by the caller.
UNIT_SIM_SEED ?= 1
unit-sim = $(call four_state,$(1),$(2),$(UNIT_SIM_SEED),,$(3))

# The bench's runs in the four-state simulator, which starts every register unknown
BENCH_DIR ?= build/bench_four_state

bench-four-state:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(wildcard tb/models/*.v) $(wildcard rtl/*.sv) tb/kingklip_roi_tb.sv > $(BENCH_DIR)/files.f
	python3 tests/gen_cases.py --plusargs | while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); \
	  poppy sim -f $(BENCH_DIR)/files.f --top kingklip_roi_tb --seed 1 --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$plusargs +period_ns=0.678 \
	    > $(BENCH_DIR)/$$name.log 2>&1; \
	  verdict=$$(tail -n 1 $(BENCH_DIR)/$$name.log); echo "$$name: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || exit 1; \
	done

# Feature macro clocks against the reads that need an access, with the monitor as a second top.
# READ_CLOCKS_RTL names another copy of the RTL. Both runs go ahead even when the first fails.
READ_CLOCKS_RTL ?= rtl
READ_CLOCKS_BENCH ?= tb/kingklip_roi_tb.sv
READ_CLOCKS_DIR ?= build/read_clocks
READ_CLOCKS_RUNS ?= '+test=workload' '+test=reload +seed=12'
READ_CLOCKS_PERIOD ?= 0.678

read-clocks:
	mkdir -p $(READ_CLOCKS_DIR)
	printf '%s\n' $(wildcard tb/models/*.v) $(wildcard $(READ_CLOCKS_RTL)/*.sv) $(READ_CLOCKS_BENCH) \
	  tests/monitors/feature_clock_monitor.sv > $(READ_CLOCKS_DIR)/files.f
	status=0; for plusargs in $(READ_CLOCKS_RUNS); do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(READ_CLOCKS_DIR)/$$name.log; \
	  poppy sim -f $(READ_CLOCKS_DIR)/files.f --top kingklip_roi_tb --top feature_clock_monitor --seed 1 \
	    --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$plusargs +period_ns=$(READ_CLOCKS_PERIOD) \
	    > $$log 2>&1; run=$$?; \
	  grep -E '^(BENCH|MONITOR) (PASS|FAIL)|^MONITOR [0-9]' $$log | sed "s/^/$$name: /"; \
	  if [ $$run -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^MONITOR PASS' $$log; then \
	    echo "$$name: exit $$run, read-clocks FAIL"; status=1; fi; \
	done; exit $$status

# RELEASE 1.2.1
# The runs of eco/design.json on the patched copy, four-state and with the
# feature clock monitor. ECO_SIM_SRC names another folder with rtl/ and tb/.
ECO_SIM_SRC ?= build/eco/src
ECO_SIM_DIR ?= build/eco_sim
ECO_FOUR_STATE_DIR := $(ECO_SIM_DIR)/four_state

# Every run goes ahead even when an earlier one fails
eco-four-state: eco-src
	rm -rf $(ECO_FOUR_STATE_DIR)
	mkdir -p $(ECO_FOUR_STATE_DIR)
	printf '%s\n' $(ECO_SIM_SRC)/tb/models/*.v $(ECO_SIM_SRC)/rtl/*.sv $(ECO_SIM_SRC)/tb/kingklip_roi_tb.sv \
	  > $(ECO_FOUR_STATE_DIR)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  eco/design.json > $(ECO_FOUR_STATE_DIR)/plusargs.txt
	runs=0; passed=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(ECO_FOUR_STATE_DIR)/$$name.log; \
	  start=$$SECONDS; \
	  poppy sim -f $(ECO_FOUR_STATE_DIR)/files.f --top kingklip_roi_tb --seed 1 --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$plusargs +period_ns=0.678 \
	    < /dev/null > $$log 2>&1; run=$$?; \
	  verdict=$$(tail -n 1 $$log); runs=$$((runs + 1)); \
	  echo "$$name: $$verdict ($$((SECONDS - start)) s)"; \
	  if [ $$run -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else echo "$$name: exit $$run, see $$log"; fi; \
	done < $(ECO_FOUR_STATE_DIR)/plusargs.txt; \
	echo "eco-four-state: $$passed of $$runs runs passed"; \
	[ $$runs -gt 0 ] && [ $$passed -eq $$runs ]

# The workload and the reload run of 1.2.1 with seed 12, as read-clocks runs them for 1.2
eco-read-clocks: eco-src
	$(MAKE) --no-print-directory -f tools/sim.mk read-clocks READ_CLOCKS_RTL=$(ECO_SIM_SRC)/rtl \
	  READ_CLOCKS_BENCH=$(ECO_SIM_SRC)/tb/kingklip_roi_tb.sv READ_CLOCKS_DIR=$(ECO_SIM_DIR)/read_clocks \
	  READ_CLOCKS_RUNS="'+test=workload' '+test=eco_reload +seed=12'" SIM_THREADS=$(SIM_THREADS)

# RUNS OF A DESIGN FILE
# Every run of BENCH_RUNS_DESIGN in four states, every register starting
# unknown, at the design file's first clock period. BENCH_RUNS_NETLIST puts
# a netlist with the kit's cell models in place of the RTL, without timing
# and with scan_en held low. BENCH_RUNS_TESTS keeps the runs of those tests.
# Every run goes ahead even when an earlier one fails, and a crash or a
# time-out fails the run.
BENCH_RUNS_DESIGN ?= design.json
BENCH_RUNS_DIR ?= build/bench_runs
BENCH_RUNS_NETLIST ?=
BENCH_RUNS_TESTS ?=
BENCH_RUNS_TIMEOUT ?= 3600
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_RUNS_GATES := $(if $(BENCH_RUNS_NETLIST),--netlist $(BENCH_RUNS_NETLIST) --cells $(CELL_MODELS) \
  --models tb/models --extra tests/monitors/scan_hold.sv)
BENCH_RUNS_TOPS := --top kingklip_roi_tb $(if $(BENCH_RUNS_NETLIST),--top scan_hold -nospecify)

.PHONY: bench-runs
bench-runs:
	rm -rf $(BENCH_RUNS_DIR)
	mkdir -p $(BENCH_RUNS_DIR)
	python3 scripts/bench_files.py $(BENCH_RUNS_DESIGN) --out $(BENCH_RUNS_DIR) $(BENCH_RUNS_GATES) \
	  $(if $(BENCH_RUNS_TESTS),--tests $(BENCH_RUNS_TESTS))
	period=$$(cat $(BENCH_RUNS_DIR)/period.txt); runs=0; passed=0; total=$$SECONDS; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(BENCH_RUNS_DIR)/$$name.log; start=$$SECONDS; \
	  timeout $(BENCH_RUNS_TIMEOUT) poppy sim -f $(BENCH_RUNS_DIR)/files.f $(BENCH_RUNS_TOPS) --seed 1 \
	    --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$plusargs +period_ns=$$period \
	    < /dev/null > $$log 2>&1; run=$$?; \
	  verdict=$$(tail -n 1 $$log); runs=$$((runs + 1)); \
	  if [ $$run -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "$$name: PASS ($$((SECONDS - start)) s)"; \
	  else echo "$$name: FAIL ($$((SECONDS - start)) s), exit $$run, last line: $$verdict, see $$log"; fi; \
	done < $(BENCH_RUNS_DIR)/runs.txt; \
	echo "$(BENCH_RUNS_DIR): $$passed of $$runs runs passed in $$((SECONDS - total)) s"; \
	[ $$runs -gt 0 ] && [ $$passed -eq $$runs ]

# SIMULATION
# Four-state runs in poppy. The runs at other LANES use Verilator, as sign-off does.
XRESET_RTL ?= rtl
XRESET_DIR ?= build/xreset
XRESET_SEED ?= 1
SIM_THREADS ?= 4

.PHONY: lanes xreset bench-four-state read-clocks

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
READ_CLOCKS_DIR ?= build/read_clocks

read-clocks:
	mkdir -p $(READ_CLOCKS_DIR)
	printf '%s\n' $(wildcard tb/models/*.v) $(wildcard $(READ_CLOCKS_RTL)/*.sv) tb/kingklip_roi_tb.sv \
	  tests/monitors/feature_clock_monitor.sv > $(READ_CLOCKS_DIR)/files.f
	status=0; for plusargs in '+test=workload' '+test=reload +seed=12'; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); log=$(READ_CLOCKS_DIR)/$$name.log; \
	  poppy sim -f $(READ_CLOCKS_DIR)/files.f --top kingklip_roi_tb --top feature_clock_monitor --seed 1 \
	    --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$plusargs +period_ns=0.678 \
	    > $$log 2>&1; run=$$?; \
	  grep -E '^(BENCH|MONITOR) (PASS|FAIL)|^MONITOR [0-9]' $$log | sed "s/^/$$name: /"; \
	  if [ $$run -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^MONITOR PASS' $$log; then \
	    echo "$$name: exit $$run, read-clocks FAIL"; status=1; fi; \
	done; exit $$status

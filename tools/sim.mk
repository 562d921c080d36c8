# SIMULATION
# Four-state runs in poppy. The runs at other LANES use Verilator, as sign-off does.
XRESET_RTL ?= rtl
XRESET_DIR ?= build/xreset
XRESET_SEED ?= 1
SIM_THREADS ?= 4

.PHONY: lanes xreset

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

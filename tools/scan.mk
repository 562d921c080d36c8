# SCAN SHIFT SIMULATION
# SCAN_NETLIST and SCAN_CHAINS, a saved chain trace, point the rule at
# another netlist, as the tests do.
DESIGN ?= kingklip_roi
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM_THREADS ?= 4

SCAN_LAYOUT ?= build/$(DESIGN)
SCAN_NETLIST ?= $(SCAN_LAYOUT)/final.v
SCAN_DEF ?= $(SCAN_LAYOUT)/final.def
SCAN_CHAINS ?=
SCAN_DIR ?= build/scan_shift
SCAN_TIMEOUT ?= 1800
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-shift

# ROUTED NETLIST
$(SCAN_LAYOUT)/final.v $(SCAN_LAYOUT)/final_no_scan_out.v &: $(SCAN_LAYOUT)/final.odb flow/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$(SCAN_LAYOUT)/final.v CHECK_NETLIST_FILE=$(SCAN_LAYOUT)/final_no_scan_out.v \
	  $(OPENROAD_EXE) -exit flow/write_netlist.tcl > $(SCAN_LAYOUT)/final.v.log 2>&1 \
	  || { tail -n 30 $(SCAN_LAYOUT)/final.v.log; exit 1; }

# SHIFT
# poppy runs four-state from X without timing. Its exit status goes to the
# judging step, so a crash or a time-out fails after the trace is read.
scan-shift: $(SCAN_NETLIST) $(if $(SCAN_CHAINS),$(SCAN_CHAINS),$(SCAN_DEF))
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py bench --netlist $(SCAN_NETLIST) \
	  $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS),--def $(SCAN_DEF)) \
	  --cells $(SCAN_CELLS) --models tb/models --out $(SCAN_DIR)
	start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) poppy sim -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify \
	  --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  > $(SCAN_DIR)/shift.log 2>&1; \
	status=$$?; echo "simulation: status $$status, $$(( $$(date +%s) - start )) s"; \
	python3 scripts/scan_shift.py check --out $(SCAN_DIR) --log $(SCAN_DIR)/shift.log --status $$status \
	  > $(SCAN_DIR)/scan_shift.rpt; result=$$?; cat $(SCAN_DIR)/scan_shift.rpt; exit $$result

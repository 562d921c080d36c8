# EQUIVALENCE CHECK OF THE PLACED NETLIST
# The placed netlist holds the scan flops, chains, lockup latches, buffers
# and resized cells. The RTL ties scan_out low, so both sides go without it
# and scan_en is held at 0 by the synthesized check's job file.
PLACE_DIR := build/$(DESIGN)
PLACE_NETLIST := $(PLACE_DIR)/place.v
PLACE_CHECK_NETLIST := $(PLACE_DIR)/place_no_scan_out.v
PLACE_REFERENCE := $(PLACE_DIR)/reference_no_scan_out.v
EQUIV_PLACE_NETLIST ?= $(PLACE_CHECK_NETLIST)
EQUIV_PLACE_DIR ?= build/equiv_place

.PHONY: equiv-place

$(PLACE_NETLIST) $(PLACE_CHECK_NETLIST) &: $(PLACE_DIR)/place.odb flow/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$(PLACE_NETLIST) CHECK_NETLIST_FILE=$(PLACE_CHECK_NETLIST) \
	  $(OPENROAD_EXE) -exit flow/write_netlist.tcl > $(PLACE_DIR)/place.v.log 2>&1 \
	  || { tail -n 30 $(PLACE_DIR)/place.v.log; exit 1; }

# Same sources, parameters and libraries as the synthesized check's reference
$(PLACE_REFERENCE): $(SYNTH_NETLIST)
	libs=$$(sed -n "s/^liberty_files: \[\(.*\)\]$$/\1/p" $(SYNTH_DIR)/equiv.yaml | tr -d "',"); \
	gatesyn ref --top $(DESIGN) -G LANES=$(LANES) --ignore-assertions --remove-port scan_out \
	  $$(printf -- '--lib %s ' $$libs) --findings $(PLACE_DIR)/reference_no_scan_out.found -o $@ \
	  $(wildcard build/eco/src/rtl/*.sv) > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

# eqcheck refuses a path through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. The job and
# stage netlists are those of the synthesized check.
equiv-place: $(EQUIV_PLACE_NETLIST) $(PLACE_REFERENCE)
	rm -rf $(EQUIV_PLACE_DIR)
	mkdir -p $(EQUIV_PLACE_DIR)/in
	cp $(EQUIV_PLACE_NETLIST) $(EQUIV_PLACE_DIR)/in/kingklip_roi.v
	cp $(PLACE_REFERENCE) $(EQUIV_PLACE_DIR)/in/reference.v
	cp $(PLACE_REFERENCE).boxes $(EQUIV_PLACE_DIR)/in/reference.v.boxes
	cp -r $(SYNTH_DIR)/hints $(EQUIV_PLACE_DIR)/in/
	cp $(SYNTH_DIR)/equiv.yaml $(EQUIV_PLACE_DIR)/job.yaml
	cd "$$(cd $(EQUIV_PLACE_DIR) && pwd -P)" && eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 3 equiv.log; exit $$status

# FAULT CHECK OF THE ECO EQUIVALENCE CHECK
# cfg_regs of the patched copy is synthesized alone and proved against its
# RTL in the style of equiv-place, then again with the fault of
# ECO_FAULT_PATCH applied before synthesis. Both runs take the right RTL's
# reference. The rule passes only when eqcheck proves the right netlist
# equivalent and reports the wrong one not equivalent.
ECO_FAULT_UNIT := cfg_regs
ECO_FAULT_PATCH ?= tests/cases/feature_origin_fault.patch
ECO_FAULT_DIR ?= build/eco_sim/equiv_fault

.PHONY: eco-equiv-fault

eco-equiv-fault: eco-src tools/synth_unit.tcl tools/equiv_unit.yaml $(ECO_FAULT_PATCH)
	rm -rf $(ECO_FAULT_DIR)
	for version in right wrong; do mkdir -p $(ECO_FAULT_DIR)/$$version/rtl $(ECO_FAULT_DIR)/$$version/check/in; \
	  cp build/eco/src/rtl/$(ECO_FAULT_UNIT).sv $(ECO_FAULT_DIR)/$$version/rtl/ || exit 1; done
	patch -s -p1 -d $(ECO_FAULT_DIR)/wrong < $(ECO_FAULT_PATCH)
	! cmp -s $(ECO_FAULT_DIR)/right/rtl/$(ECO_FAULT_UNIT).sv $(ECO_FAULT_DIR)/wrong/rtl/$(ECO_FAULT_UNIT).sv

# synthesis of both
	for version in right wrong; do dir=$(ECO_FAULT_DIR)/$$version; \
	  gatesyn tools/synth_unit.tcl $(ECO_FAULT_UNIT) $$dir/rtl/$(ECO_FAULT_UNIT).sv $$dir $(SYNTH_THREADS) $(LANES) \
	    > $$dir/synth.log 2>&1 || { tail -n 30 $$dir/synth.log; exit 1; }; \
	  cp $$dir/$(ECO_FAULT_UNIT).v $(ECO_FAULT_DIR)/right/reference.v $(ECO_FAULT_DIR)/right/reference.v.boxes \
	    $$dir/check/in/ || exit 1; \
	  cp -r $$dir/hints $$dir/check/in/ && cp $$dir/equiv.yaml $$dir/check/job.yaml || exit 1; \
	done

# checks and their verdicts
	status=0; for expected in right:0:EQUIVALENT wrong:1:NOT-EQUIVALENT; do \
	  IFS=: read -r version code verdict <<< "$$expected"; \
	  check=$$(cd $(ECO_FAULT_DIR)/$$version/check && pwd -P); start=$$(date +%s%N); \
	  (cd $$check && eqcheck --config job.yaml > equiv.log 2>&1); run=$$?; \
	  ms=$$((($$(date +%s%N) - start) / 1000000)); \
	  seen=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(", ".join(filter(None, (report["verdict"], report["why"]))))' \
	    $$check/equiv.json 2>/dev/null); \
	  echo "$$version: exit $$run, $${seen:-no report} ($$((ms / 1000)).$$((ms % 1000 / 100)) s)"; \
	  if [ $$run -ne $$code ] || [ "$${seen%%,*}" != "$$verdict" ]; then \
	    echo "$$version: expected exit $$code and $$verdict, eco-equiv-fault FAIL"; status=1; fi; \
	done; exit $$status

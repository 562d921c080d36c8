# RELEASE 1.2.1
# Not included by the Makefile: with eco/metal.mk, these rules check release
# 1.2.1's metal-only change at commit 82115a2, then part of tools/equiv.mk.
# The patched layout's netlist against the patched RTL, as for the placed
# netlist, with the reference, hints and job of the patched copy's synthesis
ECO_CHECK_DEF ?= build/eco/final.def
ECO_NETLIST_DIR := build/eco/netlist
ECO_REFERENCE := $(ECO_NETLIST_DIR)/reference_no_scan_out.v
ECO_EQUIV_DIR ?= build/eco/equiv

.PHONY: eco-equiv

$(ECO_NETLIST_DIR)/check.v $(ECO_NETLIST_DIR)/layout.v &: $(ECO_CHECK_DEF) eco/read_def.tcl flow/write_netlist.tcl
	mkdir -p $(ECO_NETLIST_DIR)
	ECO_LEFS='$(LEFS)' ECO_DEF_FILE=$(ECO_CHECK_DEF) ECO_ODB_FILE=$(ECO_NETLIST_DIR)/check.odb \
	  $(OPENROAD_EXE) -exit eco/read_def.tcl > $(ECO_NETLIST_DIR)/read_def.log 2>&1 \
	  || { tail -n 30 $(ECO_NETLIST_DIR)/read_def.log; exit 1; }
	ODB_FILE=$(ECO_NETLIST_DIR)/check.odb NETLIST_FILE=$(ECO_NETLIST_DIR)/layout.v \
	  CHECK_NETLIST_FILE=$(ECO_NETLIST_DIR)/check.v \
	  $(OPENROAD_EXE) -exit flow/write_netlist.tcl > $(ECO_NETLIST_DIR)/check.v.log 2>&1 \
	  || { tail -n 30 $(ECO_NETLIST_DIR)/check.v.log; exit 1; }

$(ECO_REFERENCE): $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_NETLIST_DIR)
	libs=$$(sed -n "s/^liberty_files: \[\(.*\)\]$$/\1/p" $(ECO_SYNTH_DIR)/equiv.yaml | tr -d "',"); \
	gatesyn ref --top $(DESIGN) -G LANES=$(LANES) --ignore-assertions --remove-port scan_out \
	  $$(printf -- '--lib %s ' $$libs) --findings $(ECO_NETLIST_DIR)/reference_no_scan_out.found -o $@ \
	  $(wildcard build/eco/src/rtl/*.sv) > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }

# The spare flops that hold new registers take those registers' names from
# the patch's list, so that eqcheck pairs them as it pairs the rest.
eco-equiv: $(ECO_NETLIST_DIR)/check.v $(ECO_REFERENCE) build/eco/registers.txt
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	python3 scripts/rename_instances.py $(ECO_NETLIST_DIR)/check.v build/eco/registers.txt \
	  $(ECO_EQUIV_DIR)/in/kingklip_roi.v
	cp $(ECO_REFERENCE) $(ECO_EQUIV_DIR)/in/reference.v
	cp $(ECO_REFERENCE).boxes $(ECO_EQUIV_DIR)/in/reference.v.boxes
	cp -r $(ECO_SYNTH_DIR)/hints $(ECO_EQUIV_DIR)/in/
	cp $(ECO_SYNTH_DIR)/equiv.yaml $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(cd $(ECO_EQUIV_DIR) && pwd -P)" && eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 3 equiv.log; exit $$status


LANES ?= 16
SYNTH_THREADS ?= 4
# The patched copy is synthesized inside it, so that its rtl/ is read. The
# specified block and the compact derivative are both laid out from it.
SYNTH_DIR := build/eco/synth
SYNTH_NETLIST := $(SYNTH_DIR)/kingklip_roi.v
ECO_SYNTH_DIR := $(SYNTH_DIR)
ECO_SYNTH_NETLIST := $(SYNTH_NETLIST)

$(SYNTH_NETLIST): build/eco/src/stamp tools/synth.tcl tools/equiv.yaml constraints/func.sdc
	rm -rf $(SYNTH_DIR) build/eco/src/tools build/eco/src/constraints
	mkdir -p $(SYNTH_DIR) build/eco/src/tools
	cp -r constraints build/eco/src/
	cp tools/synth.tcl tools/equiv.yaml build/eco/src/tools/
	cd build/eco/src && gatesyn --run-record ../synth/synth.run.json tools/synth.tcl $(LANES) ../synth \
	  $(SYNTH_THREADS) > ../synth/synth.log 2>&1 || { tail -n 30 ../synth/synth.log; exit 1; }

.PHONY: synth eco-synth equiv
synth eco-synth: $(SYNTH_NETLIST)

# eqcheck refuses a path through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
equiv: $(SYNTH_NETLIST)
	rm -rf build/equiv
	mkdir -p build/equiv/in
	cp -r $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/hints build/equiv/in/
	cp $(SYNTH_DIR)/equiv.yaml build/equiv/job.yaml
	cd "$$(cd build/equiv && pwd -P)" && eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 3 equiv.log; exit $$status

# THE 1.6 GHZ GRADE
# The grade's copy (fast/fast.mk) is synthesized by the same script and
# settings at the grade's period. The period is kept in a file of its own,
# rewritten only when it changes, so that other edits of the layout
# settings do not synthesize again.
FAST_SYNTH_DIR := build/fast/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/kingklip_roi.v
FAST_PERIOD := $(shell sed -n 's/^export CLK_CORE_PERIOD = //p' flow/config_fast.mk)

build/fast/period.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FAST_PERIOD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_SYNTH_NETLIST): build/fast/src/stamp tools/synth.tcl tools/equiv.yaml constraints/func.sdc build/fast/period.txt
	rm -rf $(FAST_SYNTH_DIR) build/fast/src/tools build/fast/src/constraints
	mkdir -p $(FAST_SYNTH_DIR) build/fast/src/tools
	cp -r constraints build/fast/src/
	cp tools/synth.tcl tools/equiv.yaml build/fast/src/tools/
	cd build/fast/src && CLK_CORE_PERIOD=$(FAST_PERIOD) gatesyn --run-record ../synth/synth.run.json tools/synth.tcl \
	  $(LANES) ../synth $(SYNTH_THREADS) > ../synth/synth.log 2>&1 || { tail -n 30 ../synth/synth.log; exit 1; }

.PHONY: fast-synth
fast-synth: $(FAST_SYNTH_NETLIST)

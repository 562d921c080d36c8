# THE 1.6 GHZ GRADE OF THE COMPACT DERIVATIVE
# The grade's RTL is release 1.2.1's patched copy with the grade's own change
# set on top (FAST_PATCHES), made in a folder of its own, so that rtl/, tb/
# and 1.2.1's copy stay as they are. Its layout is built with OUTLINE=fast.
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := fast/feature_write_stage.patch fast/motion_bank_stage.patch
FAST_PERIOD := $(shell sed -n 's/^export CLK_CORE_PERIOD = //p' flow/config_fast.mk)

.PHONY: fast-src fast-synth fast-bench
fast-src: $(FAST_SRC)/stamp

$(FAST_SRC)/stamp: $(ECO_SRC)/stamp $(FAST_PATCHES)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The same script and settings as the other products, at the grade's period
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_SYNTH_NETLIST := $(FAST_SYNTH_DIR)/kingklip_roi.v

# The period is kept in a file of its own, rewritten only when it changes,
# so that other edits of the layout settings do not synthesize again
$(FAST_DIR)/period.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FAST_PERIOD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_SYNTH_NETLIST): $(FAST_SRC)/stamp tools/synth.tcl tools/equiv.yaml constraints/func.sdc $(FAST_DIR)/period.txt
	rm -rf $(FAST_SYNTH_DIR) $(FAST_SRC)/tools $(FAST_SRC)/constraints
	mkdir -p $(FAST_SYNTH_DIR) $(FAST_SRC)/tools
	cp -r constraints $(FAST_SRC)/
	cp tools/synth.tcl tools/equiv.yaml $(FAST_SRC)/tools/
	cd $(FAST_SRC) && CLK_CORE_PERIOD=$(FAST_PERIOD) gatesyn --run-record ../synth/synth.run.json tools/synth.tcl \
	  $(LANES) ../synth $(SYNTH_THREADS) > ../synth/synth.log 2>&1 || { tail -n 30 ../synth/synth.log; exit 1; }

fast-synth: $(FAST_SYNTH_NETLIST)

# BENCH
# The locked bench, coverage and mutants on the grade's RTL, at the block's bars
fast-bench: fast-src
	signoff run signoff/kingklip_roi_compact_fast.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/fast_bench 2>&1 | tee build/fast_bench.log

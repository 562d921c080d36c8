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

# PATCHED COPY
# The change sets of the later releases are made on a copy of release 1.2's
# RTL and bench: the feature origin setting (1.2.1) and the order of a
# keyframe against its map and list (1.2.2). rtl/ and tb/ stay those of 1.2.
# Every product is built from this copy, the 1.6 GHz grade with its own set
# on top (fast/fast.mk).
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/feature_origin.patch eco/load_order.patch

.PHONY: eco-src eco-lanes
eco-src: $(ECO_SRC)/stamp

# The runs at LANES 4 and 8, with cases generated at each
ECO_LANES_DESIGN ?= eco/design.json

eco-lanes: eco-src
	python3 scripts/run_lanes.py 4 8 --design $(ECO_LANES_DESIGN) --out $(ECO_SIM_DIR)/lanes --threads $(SIM_THREADS)

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

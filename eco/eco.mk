# RELEASE 1.2.1: FEATURE ORIGIN SETTING
# The change is made on a copy of the released RTL and bench, and as a
# metal-only patch on release 1.2's routed database. rtl/ and tb/ stay those
# of 1.2, so that make still rebuilds 1.2's layout.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/feature_origin.patch $(wildcard eco/bench.patch)

.PHONY: eco-src
eco-src: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# RELEASE 1.2.1: METAL-ONLY CHANGE
# Release 1.2.1 is release 1.2's routed layout with the feature origin
# setting wired through spare cells. The Makefile does not include these
# rules. Then part of eco/eco.mk, they build and sign off 1.2.1 at commit
# 82115a2 (make signoff there), where the patched copy holds the feature
# origin setting alone.
.PHONY: eco-bench

# The bench, coverage and mutants of the patched copy, at 1.2's bars
eco-bench: eco-src
	signoff run signoff/kingklip_roi_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco_bench 2>&1 | tee build/eco_bench.log

# PATCH
# Spare cells connected on 1.2's final DEF. Every net whose connections
# change loses its wiring and is listed for the router, and the spare cells
# taken are listed for the spare check.
ECO_PATCH_INPUTS := $(LAYOUT)/final.def eco/patch.py

$(ECO_DIR)/patch.sha: $(ECO_PATCH_INPUTS) FORCE
	$(call stamp,$@,$(ECO_PATCH_INPUTS))

$(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/spares_used.txt $(ECO_DIR)/registers.txt &: \
    $(ECO_DIR)/patch.sha
	python3 eco/patch.py $(LAYOUT)/final.def --def $(ECO_DIR)/patched.def.new \
	  --nets $(ECO_DIR)/changed_nets.txt --spares $(ECO_DIR)/spares_used.txt --registers $(ECO_DIR)/registers.txt
	mv $(ECO_DIR)/patched.def.new $(ECO_DIR)/patched.def

.PHONY: eco-patch eco eco-checks eco-views eco-scan-shift eco-signoff eco-correlation eco-picture
eco-patch: $(ECO_DIR)/patched.def

# ROUTING
# The changed nets were wired on M1 to M4 in 1.2, so new wiring up to M4
# keeps every mask above M4 as it was. The longest new net spans 140 um.
ECO_MAX_LAYER := M4
ECO_MIN_CLOCK_LAYER := M3
include eco/route.mk

# DATABASE
# The routed DEF read back for the views and the netlist
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.def eco/read_def.tcl
	ECO_LEFS='$(LEFS)' ECO_DEF_FILE=$< ECO_ODB_FILE=$@ $(OPENROAD_EXE) -exit eco/read_def.tcl \
	  > $(ECO_DIR)/final.odb.log 2>&1 || { tail -n 30 $(ECO_DIR)/final.odb.log; exit 1; }

# ROUTED TIMING
# As for 1.2: sign-off's extraction engine and rules, and a session for each
# corner and mode, which also reports the paths that the patch made
$(ECO_DIR)/final.spef: $(ECO_DIR)/final.def flow/extract.tcl
	@echo "eco: parasitics"
	@EXTRACT_LEFS='$(LEFS)' EXTRACT_DEF=$< EXTRACT_SPEF=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl \
	  > $(ECO_DIR)/final.spef.log 2>&1 || { tail -n 20 $(ECO_DIR)/final.spef.log; exit 1; }
	@mv $@.new $@

$(ECO_DIR)/final_timing.txt: $(ECO_DIR)/final.spef $(ECO_DIR)/final.def $(ECO_DIR)/spares_used.txt eco/report_routed.tcl \
    flow/report_routed.tcl flow/read_routed.tcl constraints/func.sdc constraints/shift.sdc
	@rm -f $@.new $(ECO_DIR)/new_paths.txt.new
	@for corner in $(ROUTED_CORNERS); do for mode in $(ROUTED_MODES); do \
	  echo "eco: timing at $$corner in $$mode mode"; \
	  $(FLOW) run RUN_SCRIPT=$(abspath eco/report_routed.tcl) RUN_LOG_NAME_STEM=eco_timing_$${corner}_$$mode \
	    OPENROAD_EXE=$(OPEN_TIMER) REPORT_ROUTED_TCL=$(abspath flow/report_routed.tcl) \
	    REPORT_DEF=$(abspath $(ECO_DIR)/final.def) REPORT_SPEF=$(abspath $(ECO_DIR)/final.spef) \
	    REPORT_SDC=$(abspath constraints/$$mode.sdc) REPORT_SPARES=$(abspath $(ECO_DIR)/spares_used.txt) CORNER=$$corner \
	    > $(ECO_DIR)/final_timing_$${corner}_$$mode.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/final_timing_$${corner}_$$mode.log; exit 1; }; \
	  grep -h '^routed timing:' $(ECO_DIR)/final_timing_$${corner}_$$mode.log >> $@.new || exit 1; \
	  test $$(grep -c '^new path:' $(ECO_DIR)/final_timing_$${corner}_$$mode.log) -eq 10 || exit 1; \
	  grep -h '^new path:' $(ECO_DIR)/final_timing_$${corner}_$$mode.log >> $(ECO_DIR)/new_paths.txt.new; \
	  test $$(grep -c '^spare gate:' $(ECO_DIR)/final_timing_$${corner}_$$mode.log) -eq $$(wc -l < $(ECO_DIR)/spares_used.txt) \
	    || exit 1; \
	  grep -h '^spare gate:' $(ECO_DIR)/final_timing_$${corner}_$$mode.log >> $(ECO_DIR)/new_paths.txt.new; \
	done; done
	@mv $(ECO_DIR)/new_paths.txt.new $(ECO_DIR)/new_paths.txt
	@mv $@.new $@
	@cat $@ $(ECO_DIR)/new_paths.txt

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final_timing.txt

# CHECKS OF THE PATCHED LAYOUT
# No negative slack at any corner and mode, on the new paths and spare
# gates too, every net off the change's list wired as in 1.2 and the changed
# masks exactly those listed, the spares taken exactly those of the patch's list,
# and the floorplan, chain, slice and threshold checks of 1.2
ECO_MASKS := M1,V1,M2,V2,M3,V3,M4

eco-checks: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final_timing.txt
	python3 scripts/check_routed_slack.py $(ECO_DIR)/final_timing.txt $(ECO_DIR)/new_paths.txt \
	  | tee $(ECO_DIR)/routed_slack.log
	python3 scripts/compare_layers.py $(LAYOUT)/final.def $(ECO_DIR)/final.def \
	  --changed-nets $(ECO_DIR)/changed_nets.txt --gds $(LAYOUT)/final.gds $(ECO_DIR)/final.gds \
	  --expect-layers $(ECO_MASKS) | tee $(ECO_DIR)/compare_layers.log
	python3 scripts/check_spares.py $(ECO_DIR)/final.def --config flow/config.mk --used $(ECO_DIR)/spares_used.txt \
	  | tee $(ECO_DIR)/check_spares.log
	python3 scripts/check_chains $(ECO_DIR)/final.def
	python3 scripts/check_slices $(ECO_DIR)/final.def --record $(LAYOUT)/lane_slices.txt
	python3 scripts/vt_share.py $(ECO_DIR)/final.def
	python3 scripts/floorplan_check.py $(ECO_DIR)/final.def --config flow/config.mk --pending signoff/pending

# PICTURES
# The patched layout with the spares taken in yellow and the changed nets'
# wiring by layer, whole and for the west end of the north rows
eco-picture: $(ECO_DIR)/final.def
	python3 scripts/spare_picture.py $(ECO_DIR)/final.def $(ECO_DIR)/feature_origin.png $(addprefix --lef ,$(LEFS)) \
	  --used $(ECO_DIR)/spares_used.txt --nets $(ECO_DIR)/changed_nets.txt
	python3 scripts/spare_picture.py $(ECO_DIR)/final.def $(ECO_DIR)/feature_origin_west.png $(addprefix --lef ,$(LEFS)) \
	  --used $(ECO_DIR)/spares_used.txt --nets $(ECO_DIR)/changed_nets.txt --window 0 110 200 171

# VIEWS
# The views of 1.2.1, built by 1.2's rules from the patched layout
ECO_VIEWS := VIEWS_DIR=$(ECO_DIR)/views VIEWS_ODB=$(ECO_DIR)/final.odb VIEWS_DEF=$(ECO_DIR)/final.def \
  VIEWS_GDS=$(ECO_DIR)/final.gds

eco-views: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views views-compare $(ECO_VIEWS)

# SCAN SHIFT
# The chains of 1.2 through the patched layout's netlist
eco-scan-shift: $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory $(ECO_NETLIST_DIR)/layout.v ECO_CHECK_DEF=$(ECO_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST_DIR)/layout.v SCAN_DEF=$(ECO_DIR)/final.def \
	  SCAN_DIR=$(ECO_DIR)/scan_shift

# SIGN-OFF OF RELEASE 1.2.1
# Release 1.2's layout rebuilt with its routed checks (router, SRAM clock
# advance, slices, chains, spares), the patch, its checks and views, then the
# whole sign-off under the change's own configuration
eco-signoff: route-checks eco-src $(ECO_SYNTH_NETLIST) eco eco-checks eco-scan-shift eco-views
	signoff run signoff/kingklip_roi_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/eco_signoff.log
	$(MAKE) --no-print-directory eco-correlation

eco-correlation:
	$(MAKE) --no-print-directory correlation CORRELATION_TIMING=$(ECO_DIR)/final_timing.txt \
	  CORRELATION_REPORT=build/signoff/$(DESIGN)/report.json CORRELATION_LOG=$(ECO_DIR)/flow_vs_signoff.log

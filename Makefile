DESIGN := kingklip_roi
SHELL := bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all floorplan place cts route final early paths-place paths-grt groups-place groups-grt groups-route hold-groups-grt \
  hold-groups-route unit-area checks floorplan-check chains-check slices-check vt-check \
  cases-check bench unit-tests check routed route-checks signoff port-drivers correlation power-report \
  spares-check spares-picture signoff-compact compact-signoff signoff-compact-fast fast-signoff hold-account
all: place

# OUTLINES
# The specified block is the 4:1 outline. The compact derivative has the
# same RTL on a squarer outline at 62% utilization, in a build folder of its
# own: make OUTLINE=compact TARGET. Both are laid out from the patched copy
# (eco/eco.mk).
OUTLINE ?= specified
ifeq ($(OUTLINE),specified)
BUILD_ROOT := build
FLOW_CONFIG := flow/config.mk
NETLIST ?= $(SYNTH_NETLIST)
SIGNOFF_NAME := $(DESIGN)
ROUTE_ECO := 1
else ifeq ($(OUTLINE),compact)
BUILD_ROOT := build/compact
FLOW_CONFIG := flow/config_compact.mk
NETLIST ?= $(ECO_SYNTH_NETLIST)
SIGNOFF_NAME := $(DESIGN)_compact
ROUTE_ECO := 1
SCAN_LAYOUT := $(BUILD_ROOT)/$(DESIGN)
SCAN_DIR := $(BUILD_ROOT)/scan_shift
else ifeq ($(OUTLINE),fast)
BUILD_ROOT := build/fast
FLOW_CONFIG := flow/config_fast.mk
NETLIST ?= $(FAST_SYNTH_NETLIST)
SIGNOFF_NAME := $(DESIGN)_compact_fast
ROUTE_ECO := 1
SCAN_LAYOUT := $(BUILD_ROOT)/$(DESIGN)
SCAN_DIR := $(BUILD_ROOT)/scan_shift
# Every tool that reads the constraints outside the stock flow, the views
# too, takes the grade's period from the environment
export CLK_CORE_PERIOD := $(shell sed -n 's/^export CLK_CORE_PERIOD = //p' flow/config_fast.mk)
else
$(error OUTLINE is $(OUTLINE), not specified, compact or fast)
endif
# The fast grade's SRAMs are also checked against their clock windows
SRAM_WINDOWS := $(if $(filter fast,$(OUTLINE)),--windows)
PENDING_OUTLINE := $(if $(filter compact,$(OUTLINE)),--outline compact)$(if $(filter fast,$(OUTLINE)),--outline compact_fast)
# Settings files that the outline's settings include
FLOW_CONFIGS := flow/config.mk $(if $(filter fast,$(OUTLINE)),flow/config_compact.mk) $(FLOW_CONFIG)

# LAYOUT SETTINGS
FLOW_WORK := $(abspath $(BUILD_ROOT)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
LAYOUT := $(BUILD_ROOT)/$(DESIGN)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/scan.mk

# The platform overwrites the design's list of barred cells, so the list goes
# on the command line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
# In the fast grade the repairs take no RVT buffer, so that hold buffers are
# LVT. An LVT BUFx2 takes 1.74 ps at SS for each ps of hold it gives at FF,
# an RVT one 1.90, and the input ports' paths carry 60 to 70 ps of hold
# padding at FF that setup pays for at SS.
ifeq ($(OUTLINE),fast)
DONT_USE += BUF*_ASAP7_75t_R
endif

# The stock flow, kept from redoing synthesis
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
# The fast grade also places SLVT cells
ifeq ($(OUTLINE),fast)
LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
endif

# The views for the SoC: GDS, LEF abstract, Liberty at SS and FF, netlist,
# parasitics and constraints, from the final layout
include flow/views.mk

# The patched copy of release 1.2's RTL that every product is built from
include eco/eco.mk

# The 1.6 GHz grade of the compact derivative: its RTL, synthesis and bench
include fast/fast.mk

# Stock flow targets $(2), logged in $(LAYOUT)/$(1).log
define run_flow
	@echo "$(1): $(2)"
	@$(FLOW) $(2) > $(LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT)/$(1).log; exit 1; }
endef

# DEF and picture of a stage's database: $(1) database, $(2) stage name
define save_views
	@echo "$(2): DEF and picture"
	@ODB_FILE=$(1) DEF_FILE=$(LAYOUT)/$(2).def $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(LAYOUT)/$(2).def.log 2>&1
	@PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(LAYOUT)/$(2).def PICTURE_PNG=$(LAYOUT)/$(2).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT)/$(2).png.log 2>&1
endef

# STAGE STAMPS
# A stage is redone when the content of its inputs changes, not their dates:
# its stamp holds their hashes and is rewritten only when one differs.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

FLOORPLAN_INPUTS := $(NETLIST) constraints/flow.sdc constraints/func.sdc $(sort $(FLOW_CONFIGS)) $(LAYOUT)/dont_use.txt \
  flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl flow/grid_check.tcl flow/picture.tcl \
  flow/dont_use.tcl flow/narrow_rows.tcl tools/flow.mk
PLACE_INPUTS := $(LAYOUT)/floorplan.sha flow/io.tcl flow/lane_slices.tcl flow/scan_stitch.tcl \
  flow/port_buffers.tcl flow/resize_pre.tcl flow/spares.tcl \
  flow/report_timing.tcl

CTS_INPUTS := $(LAYOUT)/place.sha flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/clock_arrival.tcl \
  flow/report_corners.tcl tools/router_settings.tcl
ROUTE_INPUTS := $(LAYOUT)/cts.sha tools/routed_repair.tcl flow/route_eco.tcl flow/global_route_pre.tcl flow/slvt_recover.tcl \
  flow/port_clocks.tcl flow/clock_arrival.tcl flow/hold_trim.tcl flow/scan_in_buffers.tcl
FINAL_INPUTS := $(LAYOUT)/route.sha flow/final_report_pre.tcl

# The barred cells go on the command line, so their list is kept in a file
# of its own for the stamp, rewritten only when it changes
$(LAYOUT)/dont_use.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(LAYOUT)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$@,$(PLACE_INPUTS))

$(LAYOUT)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$@,$(CTS_INPUTS))

$(LAYOUT)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(ROUTE_INPUTS))

$(LAYOUT)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$@,$(FINAL_INPUTS))

.PHONY: FORCE
FORCE:

# FLOORPLAN
# Outline, macros, taps and the power grid, checked for unconnected supplies
$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.sha
	mkdir -p $(RESULTS) $(LAYOUT)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	cp constraints/func.sdc $(RESULTS)/func.sdc
	$(call run_flow,floorplan,do-1_synth do-floorplan)
	cp $(RESULTS)/2_floorplan.odb $@
	$(call save_views,$@,floorplan)

floorplan: $(LAYOUT)/floorplan.odb

# PLACEMENT
# Pins by side, lane slices, global placement, scan stitching, repair,
# detailed placement, setup repair with placement parasitics, and timing at
# the slow corner
$(LAYOUT)/place.odb: $(LAYOUT)/place.sha $(LAYOUT)/floorplan.odb
	$(call run_flow,place,do-place)
	$(call run_flow,place_repair,do-3_6_place_repair_timing)
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $@
	cp $(RESULTS)/lane_slices.txt $(REPORTS)/scan_chains.rpt $(LAYOUT)/
	$(call run_flow,place_timing,run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing)
	$(call save_views,$@,place)

place: $(LAYOUT)/place.odb

# CLOCK TREE
# Tree, SRAM clock gates hung early on it, clk_cfg delayed to clk_core, the
# constraints read again, setup and hold repair at SS and FF, and timing at
# both corners with the SRAM clock advance
$(LAYOUT)/cts.odb: $(LAYOUT)/cts.sha $(LAYOUT)/place.odb
	$(call run_flow,cts,do-cts BOTH_CORNERS=1)
	cp $(RESULTS)/4_cts.odb $@
	$(call run_flow,cts_timing,run RUN_SCRIPT=$(abspath flow/report_corners.tcl) RUN_LOG_NAME_STEM=4_timing \
	  REPORT_STAGE=4_cts REPORT_PARASITICS=placement BOTH_CORNERS=1)
	$(call save_views,$@,cts)

cts: $(LAYOUT)/cts.odb

# ROUTING
# Global routing with repair, timing on its routes, detailed routing with a
# repair on extracted wires, fillers, and timing on extracted wires at both
# corners
$(LAYOUT)/route.odb: $(LAYOUT)/route.sha $(LAYOUT)/cts.odb
	$(call run_flow,global_route,do-5_1_grt BOTH_CORNERS=1)
	$(call run_flow,global_route_timing,run RUN_SCRIPT=$(abspath flow/report_corners.tcl) \
	  RUN_LOG_NAME_STEM=5_1_timing REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing BOTH_CORNERS=1)
ifeq ($(ROUTE_ECO),1)
	$(call run_flow,detail_route,do-5_2_route BOTH_CORNERS=1)
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb
	$(call run_flow,route_eco,run RUN_SCRIPT=$(abspath flow/route_eco.tcl) RUN_LOG_NAME_STEM=5_2_route_eco \
	  BOTH_CORNERS=1)
	$(call run_flow,fill,do-5_3_fillcell do-5_route do-5_route.sdc BOTH_CORNERS=1)
else
	$(call run_flow,detail_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc BOTH_CORNERS=1)
endif
	cp $(RESULTS)/5_route.odb $@
	$(call run_flow,route_timing,run RUN_SCRIPT=$(abspath flow/report_corners.tcl) RUN_LOG_NAME_STEM=5_timing \
	  REPORT_STAGE=5_route REPORT_PARASITICS=extraction BOTH_CORNERS=1)
	$(call save_views,$@,route)

route: $(LAYOUT)/route.odb

# FINAL
# Metal fill, the flow's final report and the GDS merge
$(LAYOUT)/final.odb: $(LAYOUT)/final.sha $(LAYOUT)/route.odb
	$(call run_flow,final,do-finish do-gds BOTH_CORNERS=1)
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.def $(LAYOUT)/final.def
	cp $(RESULTS)/6_final.gds $(LAYOUT)/final.gds

# ROUTED TIMING
# The final layout extracted on sign-off's engine and rules, and timed in a
# session for each corner and mode, as sign-off times it. The open timer
# reads the DEF: with the same parasitics the router's own timer took port
# references up to 1.7 ps away from sign-off's.
ROUTED_CORNERS := WC TC BC
ROUTED_MODES := func shift
OPEN_TIMER := $(shell command -v openroad)

$(LAYOUT)/final.spef: $(LAYOUT)/final.odb flow/extract.tcl
	@echo "final: parasitics"
	@EXTRACT_LEFS='$(LEFS)' EXTRACT_DEF=$(LAYOUT)/final.def EXTRACT_SPEF=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl \
	  > $(LAYOUT)/final.spef.log 2>&1 || { tail -n 20 $(LAYOUT)/final.spef.log; exit 1; }
	@mv $@.new $@

$(LAYOUT)/final_timing.txt: $(LAYOUT)/final.spef flow/report_routed.tcl flow/read_routed.tcl constraints/func.sdc constraints/shift.sdc \
    $(LAYOUT)/final.def
	@rm -f $@.new
	@for corner in $(ROUTED_CORNERS); do for mode in $(ROUTED_MODES); do \
	  echo "final: timing at $$corner in $$mode mode"; \
	  $(FLOW) run RUN_SCRIPT=$(abspath flow/report_routed.tcl) RUN_LOG_NAME_STEM=6_timing_$${corner}_$$mode \
	    OPENROAD_EXE=$(OPEN_TIMER) REPORT_DEF=$(abspath $(LAYOUT)/final.def) \
	    REPORT_SPEF=$(abspath $(LAYOUT)/final.spef) REPORT_SDC=$(abspath constraints/$$mode.sdc) \
	    CORNER=$$corner > $(LAYOUT)/final_timing_$${corner}_$$mode.log 2>&1 \
	    || { tail -n 30 $(LAYOUT)/final_timing_$${corner}_$$mode.log; exit 1; }; \
	  grep -h '^routed timing:' $(LAYOUT)/final_timing_$${corner}_$$mode.log >> $@.new || exit 1; \
	done; done
	@mv $@.new $@
	@cat $@

final: $(LAYOUT)/final.odb $(LAYOUT)/final_timing.txt

# PATHS TO WATCH
# Worst setup path of each long haul of the floorplan, at placement with ideal
# clocks and on global routes with the tree
paths-place: $(LAYOUT)/place.odb flow/report_paths.tcl
	$(call run_flow,paths_place,run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=3_paths \
	  REPORT_STAGE=3_place REPORT_PARASITICS=placement)
	@grep '^paths:' $(LAYOUT)/paths_place.log

paths-grt: $(LAYOUT)/route.odb flow/report_paths.tcl
	$(call run_flow,paths_grt,run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=5_1_paths \
	  REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing)
	@grep '^paths:' $(LAYOUT)/paths_grt.log

# SETUP BY ENDPOINT GROUP
# The worst setup slack of every endpoint group at SS, ports and lane stages
# included (scripts/slack_groups.py), at placement with ideal clocks, on
# global routes with the tree, and on extracted wires after routing
define report_groups
	$(call run_flow,groups_$(1),run RUN_SCRIPT=$(abspath flow/report_groups.tcl) RUN_LOG_NAME_STEM=$(2)_$(1)_groups \
	  REPORT_STAGE=$(2) REPORT_PARASITICS=$(3) REPORT_ENDPOINTS=$(abspath $(LAYOUT)/endpoints_$(1).txt) $(4))
	@python3 scripts/slack_groups.py $(LAYOUT)/endpoints_$(1).txt | tee $(LAYOUT)/groups_$(1).txt
endef

groups-place: $(LAYOUT)/place.odb flow/report_groups.tcl scripts/slack_groups.py
	$(call report_groups,place,3_place,placement)

groups-grt: $(LAYOUT)/route.odb flow/report_groups.tcl scripts/slack_groups.py
	$(call report_groups,grt,5_1_grt,global_routing)

# After routing, the final layout is timed at SS in functional mode by the
# open timer on sign-off's extraction, as for the routed timing.
groups-route: $(LAYOUT)/final.spef flow/report_routed.tcl flow/read_routed.tcl scripts/slack_groups.py
	$(call run_flow,groups_route,run RUN_SCRIPT=$(abspath flow/report_routed.tcl) RUN_LOG_NAME_STEM=6_groups \
	  OPENROAD_EXE=$(OPEN_TIMER) REPORT_DEF=$(abspath $(LAYOUT)/final.def) REPORT_SPEF=$(abspath $(LAYOUT)/final.spef) \
	  REPORT_SDC=$(abspath constraints/func.sdc) CORNER=WC REPORT_ENDPOINTS=$(abspath $(LAYOUT)/endpoints_route.txt))
	@python3 scripts/slack_groups.py $(LAYOUT)/endpoints_route.txt | tee $(LAYOUT)/groups_route.txt

# HOLD BY ENDPOINT GROUP
# The same groups' worst hold, on global routes with both corners loaded as
# the flow repairs them (the stage's constraints name the slow libraries),
# and on extracted wires at BC as for the routed timing
hold-groups-grt: $(LAYOUT)/route.odb flow/report_groups.tcl scripts/slack_groups.py
	$(call report_groups,grt_hold,5_1_grt,global_routing,BOTH_CORNERS=1 REPORT_DELAY=min)

hold-groups-route: $(LAYOUT)/final.spef flow/report_routed.tcl flow/read_routed.tcl scripts/slack_groups.py
	$(call run_flow,groups_route_hold,run RUN_SCRIPT=$(abspath flow/report_routed.tcl) RUN_LOG_NAME_STEM=6_groups_hold \
	  OPENROAD_EXE=$(OPEN_TIMER) REPORT_DEF=$(abspath $(LAYOUT)/final.def) REPORT_SPEF=$(abspath $(LAYOUT)/final.spef) \
	  REPORT_SDC=$(abspath constraints/func.sdc) CORNER=BC REPORT_DELAY=min \
	  REPORT_ENDPOINTS=$(abspath $(LAYOUT)/endpoints_route_hold.txt))
	@python3 scripts/slack_groups.py $(LAYOUT)/endpoints_route_hold.txt | tee $(LAYOUT)/groups_route_hold.txt

# CELL AREA BY UNIT
# Placed and final cell area of each unit, from which the outline is sized
unit-area: $(LAYOUT)/place.odb $(LAYOUT)/final.odb flow/unit_area.tcl
	@for stage in place final; do \
	  AREA_LEFS='$(LEFS)' AREA_DEF=$(LAYOUT)/$$stage.def openroad -no_init -no_splash -threads 1 -exit \
	    flow/unit_area.tcl > $(LAYOUT)/unit_area_$$stage.log 2>&1 || { tail -n 20 $(LAYOUT)/unit_area_$$stage.log; exit 1; }; \
	  echo "$$stage:"; grep -E '^(core|unit) ' $(LAYOUT)/unit_area_$$stage.log; \
	done

# EARLY SIGN-OFF
# Constraints and taps of the placed DEF. Its best verdict is PARTIAL, and a
# FAIL exits nonzero.
early: $(LAYOUT)/place.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(LAYOUT)/place.def 2>&1 | tee $(LAYOUT)/early.log

# OUTPUT PORT DRIVERS
# Every output port of the synthesized netlist has a driver of its own, and
# every scan_out port a buffer of its own for the stitch to keep
port-drivers: $(SYNTH_NETLIST)
	python3 scripts/check_port_drivers.py $(SYNTH_NETLIST) --top $(DESIGN) --lef $(LEFS) \
	  --own-buffer 'scan_out\[\d+\]' | tee build/port_drivers.log

# CHECKS OF THE PLACED DESIGN
checks: floorplan-check chains-check slices-check vt-check spares-check

# Placed design and flow settings against the floorplan targets
floorplan-check: $(LAYOUT)/place.odb
	python3 scripts/floorplan_check.py $(LAYOUT)/place.def --config $(FLOW_CONFIG) \
	  --pending signoff/pending $(PENDING_OUTLINE) | tee $(LAYOUT)/floorplan_check.log

# Sixteen chains within 5% of each other, lockups where the clock changes
chains-check: $(LAYOUT)/place.odb
	python3 scripts/check_chains $(LAYOUT)/place.def | tee $(LAYOUT)/check_chains.log

# Slice registers fixed where the slice placement put them, inside their fences
slices-check: $(LAYOUT)/place.odb
	python3 scripts/check_slices $(LAYOUT)/place.def --record $(LAYOUT)/lane_slices.txt \
	  | tee $(LAYOUT)/check_slices.log

# Spare groups by type and place, with tied inputs, open outputs, their
# clocks, off the chains, and the distance from any cell to a group
spares-check: $(LAYOUT)/place.odb
	python3 scripts/check_spares.py $(LAYOUT)/place.def --config $(FLOW_CONFIG) | tee $(LAYOUT)/check_spares.log

# Picture of the final layout with each spare group in red
spares-picture: $(LAYOUT)/final.odb
	python3 scripts/spare_picture.py $(LAYOUT)/final.def $(LAYOUT)/spares.png $(addprefix --lef ,$(LEFS))

vt-check: $(LAYOUT)/place.odb
	python3 scripts/vt_share.py $(LAYOUT)/place.def | tee $(LAYOUT)/vt_share.log

# CASES
# The committed cases must equal what their generators write now
cases-check:
	rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases
	for run in $$(ls build/cases); do diff -rq tests/cases/$$run build/cases/$$run || exit 1; done
	rm -rf build/chain_cases
	python3 tests/gen_chain_cases.py --out build/chain_cases
	for case in $$(ls build/chain_cases); do cmp tests/cases/$$case build/chain_cases/$$case || exit 1; done

# BENCH, COVERAGE AND MUTANTS
SIGNOFF_JOBS ?= 8

bench: eco-src
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/bench 2>&1 | tee build/bench.log

unit-tests:
	python3 -m pytest -q tests

# ROUTED DESIGN
# On the outline's final DEF with its fill, under its own configuration:
# slack in every mode and corner, slew and load, routing rules, opens and
# shorts, placement, macros and the supply grid of the routed design, from
# the sign-off command. An item listed in signoff/pending leaves it OPEN,
# and any other miss fails the step.
ROUTED_CHECKS := placement,macros,grid,routing,slack,electrical

routed: $(LAYOUT)/final.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/routed_$(OUTLINE) 2>&1 | tee $(BUILD_ROOT)/routed.log

# The project's own checks again on the routed design: no violation left by
# the router, lane slices still in place, chains, Vt share, spare cells, the
# floorplan targets, and the SRAM clock advance after the tree and after
# routing
route-checks: $(LAYOUT)/final.odb
	python3 scripts/router_drc_check.py $(FLOW_LOGS)/5_2_route.log $(REPORTS)/5_route_drc.rpt
	python3 scripts/sram_clock_check.py $(FLOW_LOGS)/4_timing.log $(SRAM_WINDOWS)
	python3 scripts/sram_clock_check.py $(FLOW_LOGS)/5_timing.log $(SRAM_WINDOWS)
	python3 scripts/check_slices $(LAYOUT)/final.def --record $(LAYOUT)/lane_slices.txt
	python3 scripts/check_chains $(LAYOUT)/final.def
	python3 scripts/vt_share.py $(LAYOUT)/final.def
	python3 scripts/check_spares.py $(LAYOUT)/final.def --config $(FLOW_CONFIG)
	python3 scripts/floorplan_check.py $(LAYOUT)/final.def --config $(FLOW_CONFIG) --pending signoff/pending \
	  $(PENDING_OUTLINE)

# SIGN-OFF
# The whole sign-off run of release 1.2.3: its layout built from the patched
# RTL, the project's checks on it, and the specified block's configuration.
# The flow against sign-off and the comparison of the timing models with the
# block come after sign-off, so that a miss there still leaves sign-off's
# figures, and the target fails on it. Each whole run is outside CI and
# takes about an hour. SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: eco-src $(SYNTH_NETLIST) final route-checks scan-shift views
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff.log
	$(MAKE) --no-print-directory correlation
	$(MAKE) --no-print-directory views-compare

# The compact derivative's whole sign-off: its layout built from the patched
# RTL, the project's checks on it, and its own configuration
signoff-compact:
	$(MAKE) --no-print-directory OUTLINE=compact compact-signoff

compact-signoff: eco-src $(ECO_SYNTH_NETLIST) final route-checks scan-shift views views-compare
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_ROOT)/signoff.log
	$(MAKE) --no-print-directory correlation

# The 1.6 GHz grade's whole sign-off: its RTL and synthesis, its layout, the
# project's checks on it, and its own configuration. The flow against
# sign-off and the model comparison come after sign-off, as for the
# specified block.
signoff-compact-fast:
	$(MAKE) --no-print-directory OUTLINE=fast fast-signoff

fast-signoff: fast-src $(FAST_SYNTH_NETLIST) final route-checks scan-shift views
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_ROOT)/signoff.log
	$(MAKE) --no-print-directory correlation
	$(MAKE) --no-print-directory views-compare

# The flow's routed slacks against those of the last sign-off run, within 1 ps.
# Hold in shift mode is left out: with scan_en held high the open timer
# passes no clock through the clock gates, so their registers go untimed,
# where sign-off times them. The timing, report and log can be those of
# another layout (eco-correlation).
CORRELATION_TIMING ?= $(LAYOUT)/final_timing.txt
CORRELATION_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
CORRELATION_LOG ?= $(BUILD_ROOT)/flow_vs_signoff.log
correlation:
	python3 scripts/flow_vs_signoff.py $(CORRELATION_TIMING) $(CORRELATION_REPORT) \
	  --skip shift hold "registers behind clock gates get no clock in the open timer with scan_en held high" \
	  | tee $(CORRELATION_LOG)

# POWER BREAKDOWN
# Sign-off's power of a final layout on the workload, by group and by unit.
# The clock pin part of every register comes from a second analysis in the
# open timer, about two minutes on one thread. SIGNOFF_DIR and LAYOUT_DIR
# can point at the folders of another run.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
LAYOUT_DIR ?= $(LAYOUT)
POWER_DIR ?= build/power

power-report: $(LAYOUT_DIR)/final.v
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/registers.tsv
	@echo "power: clock pins of the registers"
	@POWER_SCRIPT=$(SIGNOFF_DIR)/power/power.tcl POWER_LEFS='$(LEFS)' POWER_DEF=$(LAYOUT_DIR)/final.def \
	  POWER_SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef POWER_PORTS=$(SIGNOFF_DIR)/power/ports.sdc \
	  POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl POWER_REGISTERS=$(POWER_DIR)/registers.tsv \
	  openroad -no_init -no_splash -threads 1 -exit flow/register_power.tcl > $(POWER_DIR)/registers.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/registers.log; exit 1; }
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_DIR)/power/instances.tsv \
	  --activity $(SIGNOFF_DIR)/activity/activity.tcl --netlist $(LAYOUT_DIR)/final.v \
	  --registers $(POWER_DIR)/registers.tsv --limits signoff/$(DESIGN).limits.toml --out $(POWER_DIR)/breakdown.rst

# HOLD BUFFERS
# Every hold buffer of a final layout by the endpoint group it serves, with
# the worst hold path of that endpoint at each corner in functional mode, its
# cell area and its power on the workload from sign-off's power check
# (scripts/hold_account.py). The timer then finds at FF the buffers that
# could go keeping 14 ps (the routed repair's aim) or 8 ps (sign-off's bar)
# of hold, and times the layout without them at SS and TT. Last, the scan
# links between clock gates and the library's buffers and hold cells by
# delay per area. Sessions run side by side, one thread each, on the
# extraction that the routed timing reads.
# HOLD_LAYOUT can point at another layout's folder, and the layout is never
# rebuilt here.
HOLD_LAYOUT ?= $(LAYOUT)
HOLD_DIR ?= $(BUILD_ROOT)/hold_account
HOLD_POWER_DIR ?= build/signoff/hold_power
HOLD_CORNERS := BC TC WC
HOLD_AIMS := 14 8
HOLD_WITHOUT := WC:14 WC:8 TC:8
HOLD_STAGES := --stage cts=$(HOLD_LAYOUT)/cts.def \
  $(if $(filter 1,$(ROUTE_ECO)),--stage route=$(RESULTS)/5_2_route_repair.spef --last eco,--last route)
HOLD_LIBS := $(foreach corner,FF SS TT,$(foreach vt,R L SL,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122.lib.gz))
HOLD_SESSION = $(FLOW) NUM_CORES=1 run RUN_SCRIPT=$(abspath flow/hold_account.tcl) OPENROAD_EXE=$(OPEN_TIMER) \
  REPORT_DEF=$(abspath $(HOLD_LAYOUT)/final.def) REPORT_SPEF=$(abspath $(HOLD_LAYOUT)/final.spef) \
  REPORT_SDC=$(abspath constraints/func.sdc)
HOLD_OUT := $(abspath $(HOLD_DIR))

$(HOLD_POWER_DIR)/power/instances.tsv:
	signoff run signoff/$(SIGNOFF_NAME).toml --only power -j $(SIGNOFF_JOBS) --out $(HOLD_POWER_DIR) 2>&1 \
	  | tee $(HOLD_POWER_DIR).log

hold-account: $(HOLD_POWER_DIR)/power/instances.tsv flow/hold_account.tcl flow/read_routed.tcl scripts/hold_account.py
	@mkdir -p $(HOLD_DIR)
	@test -f $(HOLD_LAYOUT)/final.def -a -f $(HOLD_LAYOUT)/final.spef || \
	  { echo "hold account: no final.def and final.spef in $(HOLD_LAYOUT)"; exit 1; }
	@jobs=""; for corner in $(HOLD_CORNERS); do \
	  echo "hold account: paths at $$corner"; \
	  $(HOLD_SESSION) RUN_LOG_NAME_STEM=6_hold_$$corner CORNER=$$corner HOLD_ACCOUNT_OUT=$(HOLD_OUT)/paths_$$corner.tsv \
	    HOLD_ACCOUNT_REPORTS=$(HOLD_OUT)/reports_$$corner.txt > $(HOLD_DIR)/paths_$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -n 5 $(HOLD_DIR)/paths_*.log; exit 1; }
	@echo "hold account: buffers that could go at BC"
	@$(HOLD_SESSION) RUN_LOG_NAME_STEM=6_hold_aims CORNER=BC HOLD_ACCOUNT_AIMS="$(HOLD_AIMS)" \
	  HOLD_ACCOUNT_OUT=$(HOLD_OUT)/removable > $(HOLD_DIR)/removable.log 2>&1 || { tail -n 5 $(HOLD_DIR)/removable.log; exit 1; }
	@grep '^hold account:' $(HOLD_DIR)/removable.log
	@jobs=""; for item in $(HOLD_WITHOUT); do \
	  corner=$${item%:*}; aim=$${item#*:}; \
	  $(HOLD_SESSION) RUN_LOG_NAME_STEM=6_hold_without_$${corner}_$$aim CORNER=$$corner \
	    HOLD_ACCOUNT_WITHOUT=$(HOLD_OUT)/removable.$$aim > $(HOLD_DIR)/without_$${corner}_$$aim.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -n 5 $(HOLD_DIR)/without_*.log; exit 1; }
	@grep -h '^hold account: corner .* without' $(HOLD_DIR)/without_*.log
	python3 scripts/hold_account.py groups $(foreach corner,$(HOLD_CORNERS),\
	  --corner $(corner)=$(HOLD_DIR)/paths_$(corner).tsv,$(HOLD_DIR)/reports_$(corner).txt) \
	  $(foreach aim,$(HOLD_AIMS),--removable $(aim)=$(HOLD_DIR)/removable.$(aim)) $(HOLD_STAGES) \
	  --power $(HOLD_POWER_DIR)/power/instances.tsv --lef $(LEFS) --typical $(HOLD_DIR)/typical.rpt \
	  --out $(HOLD_DIR)/groups.txt
	python3 scripts/hold_account.py links --netlist $(HOLD_LAYOUT)/final.v --def $(HOLD_LAYOUT)/final.def \
	  | tee $(HOLD_DIR)/links.txt
	python3 scripts/hold_account.py cells --lib $(HOLD_LIBS) --lef $(LEFS) | tee $(HOLD_DIR)/cells.txt

# CHECK
# What CI runs on every landing. Each step runs even when an earlier one
# failed, and the summary counts them.
CHECK_STEPS := unit-tests cases-check port-drivers bench eco-four-state eco-read-clocks eco-lanes place early checks \
  equiv equiv-place final routed route-checks scan-shift eco-equiv-fault

# The compact derivative's steps run beside those of the specified block, in
# a build folder of their own with threads of their own, since both outlines
# share the layout scripts. The patched copy and its synthesis, which all
# three start from, are made before the three branches split.
COMPACT_STEPS := eco-src eco-synth place early checks paths-place final paths-grt routed route-checks
COMPACT_THREADS ?= 4

compact-check:
	@passed=0; failed=0; failures=""; \
	for step in $(COMPACT_STEPS); do \
	  echo "=== compact $$step"; \
	  if $(MAKE) --no-print-directory OUTLINE=compact FLOW_THREADS=$(COMPACT_THREADS) SIGNOFF_JOBS=4 $$step; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed compact steps:$$failures"; \
	echo "compact check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The 1.6 GHz grade's steps run beside both, in the same way: its RTL and
# bench with the project's own runs (monitors, port traces, unit bench,
# LANES 4 and 8, four states), its synthesis, its layout through detailed
# routing with sign-off's routed checks on its own configuration, the
# router's and the project's checks and the early sign-off, and the
# gate-level runs on its routed netlist.
FAST_STEPS := fast-src fast-bench fast-bench-fault fast-port-traces fast-read-clocks fast-feature-store-faults \
  fast-lanes fast-four-state fast-synth place early checks final routed route-checks $(FAST_DIR)/$(DESIGN)/final.v \
  fast-gatesim fast-gatesim-fault
FAST_THREADS ?= 4

fast-check:
	@passed=0; failed=0; failures=""; \
	for step in $(FAST_STEPS); do \
	  echo "=== fast $$step"; \
	  if $(MAKE) --no-print-directory OUTLINE=fast FLOW_THREADS=$(FAST_THREADS) SIGNOFF_JOBS=4 $$step; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed fast steps:$$failures"; \
	echo "fast check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check:
	@mkdir -p build/compact build/fast
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-src eco-synth; \
	{ $(MAKE) --no-print-directory compact-check > build/compact/check.log 2>&1; \
	  echo $$? > build/compact/check.status; } & compact=$$!; \
	{ $(MAKE) --no-print-directory fast-check > build/fast/check.log 2>&1; \
	  echo $$? > build/fast/check.status; } & fast=$$!; \
	passed=0; failed=0; failures=""; \
	for step in $(CHECK_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	wait $$compact; \
	cat build/compact/check.log; \
	if [ "$$(cat build/compact/check.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures compact-check"; fi; \
	wait $$fast; \
	cat build/fast/check.log; \
	if [ "$$(cat build/fast/check.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures fast-check"; fi; \
	echo "final layouts:"; \
	sha256sum build/$(DESIGN)/final.def build/compact/$(DESIGN)/final.def \
	  build/fast/$(DESIGN)/final.def || true; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "check: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

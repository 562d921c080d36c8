SHELL := bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

VIA_TRIAL := trials/turned_via
VIA_BUILD ?= /var/cache/kk_via
VIA_THREADS ?= 4
VIA_SYNTH := $(VIA_BUILD)/synth/motion_acc.v
VIA_WORK := $(VIA_BUILD)/flow
VIA_RESULTS := $(VIA_WORK)/results/asap7/motion_acc/base
VIA_LOGS := $(VIA_BUILD)/logs
VIA_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
  $(abspath $(VIA_TRIAL)/turned_pin_vias.lef)

# SYNTHESIS
# motion_acc alone, slow corner, RVT first for the units, then LVT, the bank
# model last
VIA_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIA_CELL_LIBS := $(foreach vt,RVT LVT, \
  $(VIA_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(VIA_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(VIA_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(VIA_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(VIA_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
VIA_RTL := rtl/clock_gate.sv rtl/sram_2048x39.sv rtl/motion_acc.sv

$(VIA_SYNTH): $(VIA_RTL) $(VIA_TRIAL)/stand_in.sdc tools/via_trial.mk
	mkdir -p $(dir $@)
	gatesyn --top motion_acc $(foreach lib,$(VIA_CELL_LIBS) $(VIA_LIB_DIR)/fakeram7_2048x39.lib,--lib $(lib)) \
	  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'DFFHQx4_*' --dont-use 'DFFLQx4_*' \
	  --sdc $(VIA_TRIAL)/stand_in.sdc --same-polarity --threads $(VIA_THREADS) \
	  --ignore-assertions -o $@ $(VIA_RTL) > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }

# PLACE AND ROUTE
VIA_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(VIA_TRIAL)/config.mk) WORK_HOME=$(VIA_WORK) \
  SYNTH_NETLIST_FILES=$(VIA_SYNTH) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(VIA_THREADS) \
  -o $(VIA_RESULTS)/1_2_yosys.v -o $(VIA_RESULTS)/1_2_yosys.sdc

define via_stage
	@echo "$(1): $(2)"
	@$(VIA_FLOW) $(2) > $(VIA_LOGS)/$(1).log 2>&1 || { tail -n 30 $(VIA_LOGS)/$(1).log; exit 1; }
endef

.PHONY: via-synth via-floorplan via-place via-access via-hand via-picture via-route via-final via-trial
via-synth: $(VIA_SYNTH)

via-floorplan: $(VIA_SYNTH)
	mkdir -p $(VIA_RESULTS) $(VIA_LOGS)
	cp $(VIA_SYNTH) $(VIA_RESULTS)/1_2_yosys.v
	cp $(VIA_TRIAL)/stand_in.sdc $(VIA_RESULTS)/1_2_yosys.sdc
	$(call via_stage,floorplan,do-1_synth do-floorplan)

via-place: via-floorplan
	$(call via_stage,place,do-place)
	$(call via_stage,cts,do-cts)

# Global routing starts with the pin-access step, which stops the stage if a
# pin has no access point. Its summary is printed either way.
via-access: via-place
	@echo "global_route: do-5_1_grt"
	@$(VIA_FLOW) do-5_1_grt > $(VIA_LOGS)/global_route.log 2>&1; status=$$?; \
	  grep -E '^#(scanned instances|access points|stdCellPinNoAp)' $(VIA_LOGS)/global_route.log; \
	  grep -o 'ERROR DRT-0073.\{0,120\}' $(VIA_LOGS)/global_route.log; exit $$status

# The vias put by hand on the lower pair's pins, judged by the router's checker
via-hand: via-place
	VIA_HAND_ODB=$(VIA_RESULTS)/4_cts.odb VIA_HAND_REPORT=$(VIA_BUILD)/hand_vias.rpt \
	  VIA_HAND_DEF=$(VIA_BUILD)/hand_vias.def /usr/local/bin/laypnr -threads $(VIA_THREADS) -exit \
	  $(VIA_TRIAL)/hand_vias.tcl 2>&1 | tee $(VIA_LOGS)/hand_vias.log | grep -v '^read'

# Two pins of the lower pair with the vias put by hand
VIA_PICTURE_AREA ?= 10.85 34.2 13.15 34.7
via-picture: via-hand
	VIA_PICTURE_LEFS='$(VIA_LEFS)' VIA_PICTURE_DEF=$(VIA_BUILD)/hand_vias.def \
	  VIA_PICTURE_AREA='$(VIA_PICTURE_AREA)' VIA_PICTURE_PNG=$(VIA_BUILD)/turned_via_trial.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(VIA_TRIAL)/picture.tcl \
	  > $(VIA_LOGS)/picture.log 2>&1

# Detailed routing and the merged GDS, once every pin has access
via-route: via-access
	$(call via_stage,detail_route,do-5_2_route do-5_3_fillcell do-5_route)

via-final: via-route
	$(call via_stage,final,do-finish do-gds)
	cp $(VIA_RESULTS)/6_final.def $(VIA_RESULTS)/6_final.gds $(VIA_BUILD)/

via-trial: via-picture via-final

# RELEASE 1.2.1 ROUTING
# Only the changed nets are routed. A session from the patched DEF holds
# every other net as special wiring, which the router cannot move, and the
# new wiring is then spliced into the patched DEF, so that every other line
# stays as it is. The layers are the flow's unless given on the command line.
.PHONY: eco-route eco-stream-check

ECO_THREADS := 8
ECO_MIN_LAYER ?= $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)
ECO_MIN_CLOCK_LAYER ?= $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *= *//p' flow/config.mk)
ECO_MAX_LAYER ?= $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

ECO_ROUTE_INPUTS := $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/route_settings.txt \
  eco/route_nets.tcl flow/config.mk tools/flow.mk
ECO_FINAL_INPUTS := $(ECO_DIR)/route.sha scripts/splice_nets.py

# The settings go into a file, rewritten only when they change, so that the
# stamp sees a change of layers on the command line.
$(ECO_DIR)/route_settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "layers $(ECO_MIN_LAYER)-$(ECO_MAX_LAYER) clock $(ECO_MIN_CLOCK_LAYER)-$(ECO_MAX_LAYER) threads $(ECO_THREADS)" \
	  > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/route.sha: $(ECO_ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(ECO_ROUTE_INPUTS))

$(ECO_DIR)/final.sha: $(ECO_FINAL_INPUTS) FORCE
	$(call stamp,$@,$(ECO_FINAL_INPUTS))

# ROUTING
# The router's last iteration and its check of the whole layout after
# routing must both be free of violations.
$(ECO_DIR)/routed.def: $(ECO_DIR)/route.sha
	@echo "eco: routing the changed nets"
	@rm -f $@
	@ECO_THREADS=$(ECO_THREADS) ECO_LEFS='$(LEFS)' ECO_PATCHED_DEF=$(ECO_DIR)/patched.def \
	  ECO_CHANGED_NETS=$(ECO_DIR)/changed_nets.txt ECO_ROUTED_DEF=$@ \
	  ECO_DRC_REPORT=$(ECO_DIR)/routed_drc.rpt ECO_CHECK_REPORT=$(ECO_DIR)/routed_check.rpt \
	  FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl MIN_ROUTING_LAYER=$(ECO_MIN_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLOCK_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_LAYER) \
	  $(OPENROAD_EXE) -exit eco/route_nets.tcl > $(ECO_DIR)/routed.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/routed.log; rm -f $@; exit 1; }
	@python3 scripts/router_drc_check.py $(ECO_DIR)/routed.log $(ECO_DIR)/routed_drc.rpt \
	  && python3 scripts/router_drc_check.py $(ECO_DIR)/routed.log $(ECO_DIR)/routed_check.rpt \
	  || { rm -f $@; exit 1; }

# SPLICE
# Every net off the list must also equal its line in release 1.2's DEF.
$(ECO_DIR)/final.def: $(ECO_DIR)/final.sha $(ECO_DIR)/routed.def
	@echo "eco: splicing the changed nets into the patched DEF"
	@python3 scripts/splice_nets.py $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/routed.def $@ \
	  --base $(LAYOUT)/final.def > $(ECO_DIR)/splice.log 2>&1 || { cat $(ECO_DIR)/splice.log; rm -f $@; exit 1; }
	@tail -n 4 $(ECO_DIR)/splice.log

# GDS
# The flow's own merge, run on a copy of the DEF in a results folder of its
# own. The flow's klayout.lyt finds the LEFs from the DEF's folder, and a DEF
# streamed from another folder loses its signal vias with warnings only.
# $(1) DEF, $(2) folder of the run, $(3) GDS
define eco_stream
	@rm -rf $(2)
	@mkdir -p $(2)/results/asap7/$(DESIGN)/base $(2)/logs/asap7/$(DESIGN)/base
	@cp $(1) $(2)/results/asap7/$(DESIGN)/base/6_final.def
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(2)) do-gds > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
	@cp $(2)/results/asap7/$(DESIGN)/base/6_final.gds $(3)
endef

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	@echo "eco: GDS"
	$(call eco_stream,$<,$(ECO_DIR)/stream,$@)

eco-route: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

# Release 1.2's own DEF, streamed in the same way, must give its GDS again,
# layer by layer.
eco-stream-check:
	@mkdir -p $(ECO_DIR)
	@echo "eco: streaming release 1.2's DEF"
	$(call eco_stream,$(LAYOUT)/final.def,$(ECO_DIR)/base_stream,$(ECO_DIR)/base_stream.gds)
	@touch $(ECO_DIR)/no_nets.txt
	python3 scripts/compare_layers.py $(LAYOUT)/final.def $(LAYOUT)/final.def --changed-nets $(ECO_DIR)/no_nets.txt \
	  --gds $(LAYOUT)/final.gds $(ECO_DIR)/base_stream.gds --expect-layers "" | tee $(ECO_DIR)/base_stream_compare.log

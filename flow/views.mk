# BLOCK VIEWS
# VIEWS_ODB, VIEWS_DEF and VIEWS_GDS point the rules at another copy of the
# final layout, VIEWS_DIR at another folder.
VIEWS_DIR ?= $(BUILD_ROOT)/views
VIEWS_ODB ?= $(LAYOUT)/final.odb
VIEWS_DEF ?= $(LAYOUT)/final.def
VIEWS_GDS ?= $(LAYOUT)/final.gds
VIEWS_THREADS ?= 4
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_TIMER ?= $(OPENROAD_EXE)

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef \
  _func.sdc _shift.sdc)

.PHONY: views views-compare

views: $(VIEW_FILES)

# One session: $(1) log name, $(2) program, $(3) script, $(4) settings
define views_session
	@mkdir -p $(VIEWS_WORK)
	@echo "views: $(1)"
	@$(4) $(2) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(3) \
	  > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

# CORNER LIBRARIES
# The layout flow's own lists, SLOW_LIB_FILES and FAST_LIB_FILES of the
# outline's settings, one file a line
$(VIEWS_WORK)/ss.libs $(VIEWS_WORK)/ff.libs: $(VIEWS_WORK)/%.libs: $(FLOW_CONFIG)
	@mkdir -p $(@D) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(VIEWS_WORK)/flow) \
	  print-$(if $(filter ss,$*),SLOW,FAST)_LIB_FILES | sed 's/^[A-Z_]*: *//' | tr -s ' ' '\n' > $@
	@test $$(grep -c '\.lib' $@) -gt 4 || { echo "no libraries for $*"; exit 1; }

# GDS
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_ODB)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

# ABSTRACT AND NETLIST
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_ODB) flow/views_abstract.tcl
	$(call views_session,abstract,$(OPENROAD_EXE),flow/views_abstract.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ \
	  VIEWS_WORK=$(VIEWS_WORK))

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_ODB) flow/write_netlist.tcl
	$(call views_session,netlist,$(OPENROAD_EXE),flow/write_netlist.tcl,ODB_FILE=$(VIEWS_ODB) NETLIST_FILE=$@ \
	  CHECK_NETLIST_FILE=$(VIEWS_WORK)/$(DESIGN)_no_scan_out.v)

# PARASITICS
# Each corner is extracted in a session of that corner alone. The open tool
# extracts, as for the routed reports, because the router's own extraction of
# the same layout moved the port figures by up to 8 ps.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_ODB) $(VIEWS_WORK)/%.libs flow/views_spef.tcl flow/extract.tcl
	$(call views_session,spef_$*,openroad,flow/views_spef.tcl,VIEWS_LIBS=$(VIEWS_WORK)/$*.libs \
	  EXTRACT_LEFS='$(LEFS)' EXTRACT_DEF=$(VIEWS_DEF) EXTRACT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(VIEWS_RCX_RULES))

# CONSTRAINTS
# Each mode read behind the routed tree at both corners and written back
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_WORK)/ss.libs $(VIEWS_WORK)/ff.libs \
    $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef flow/views_sdc.tcl
	$(call views_session,sdc_$*,$(OPENROAD_EXE),flow/views_sdc.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$* \
	  VIEWS_MODE_SDC=$< VIEWS_SLOW_LIBS=$(VIEWS_WORK)/ss.libs VIEWS_FAST_LIBS=$(VIEWS_WORK)/ff.libs \
	  VIEWS_SLOW_SPEF=$(VIEWS_DIR)/$(DESIGN)_ss.spef VIEWS_FAST_SPEF=$(VIEWS_DIR)/$(DESIGN)_ff.spef \
	  VIEWS_SDC=$@ VIEWS_WORK=$(VIEWS_WORK))
	@! grep -nE '/opt/|/work/|/var/|/tmp/|^source|at_mean_arrival|mean_clock_arrival' $@

# TIMING MODELS
# Each corner alone, with its own parasitics and the functional constraints
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_ODB) $(VIEWS_WORK)/%.libs $(VIEWS_DIR)/$(DESIGN)_%.spef \
    $(VIEWS_DIR)/$(DESIGN)_func.sdc flow/views_liberty.tcl
	$(call views_session,liberty_$*,$(OPENROAD_EXE),flow/views_liberty.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* \
	  VIEWS_LIBS=$(VIEWS_WORK)/$*.libs VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
	  VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc VIEWS_LIB=$@ VIEWS_WORK=$(VIEWS_WORK))

# MODELS AGAINST THE BLOCK
# Each model in a one-instance wrapper against the routed netlist with its
# parasitics, under the same port constraints. The timer is the one that wrote
# the models; VIEWS_TIMER=sta compares in the open timer.
views-compare: $(VIEW_FILES)
	python3 scripts/compare_models.py --timer $(VIEWS_TIMER) --netlist $(VIEWS_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc --work $(VIEWS_WORK)/compare --threads $(VIEWS_THREADS) \
	  --corner ss $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_WORK)/ss.libs \
	  --corner ff $(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEWS_DIR)/$(DESIGN)_ff.spef $(VIEWS_WORK)/ff.libs \
	  2>&1 | tee $(VIEWS_WORK)/compare.log

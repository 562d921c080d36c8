# PLACE AND ROUTE
# The OpenROAD flow runs with laypnr in place of openroad. laypnr takes
# OpenROAD's commands and writes databases that only it reads, so every stage
# also leaves a DEF for the open tools.
OPENROAD_EXE := /usr/local/bin/laypnr
FLOW_THREADS ?= 4

# The router's own settings, sourced by the clock tree and routing hooks
export ROUTER_SETTINGS_TCL := $(abspath tools/router_settings.tcl)

# The router's repair on extracted wires, run after detailed routing
export ROUTED_REPAIR_TCL := $(abspath tools/routed_repair.tcl)

# PLACE AND ROUTE
# The OpenROAD flow runs with laypnr in place of openroad. laypnr takes
# OpenROAD's commands and writes databases that only it reads, so every stage
# also leaves a DEF for the open tools.
OPENROAD_EXE := /usr/local/bin/laypnr
FLOW_THREADS ?= 4

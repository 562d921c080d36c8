# DESIGN
export DESIGN_NAME = kingklip_roi
export DESIGN_NICKNAME = kingklip_roi
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(dir $(DESIGN_CONFIG))../build/synth/kingklip_roi.v
export SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/func.sdc

# LIBRARIES
# The slow corner is the one placement repairs and reports.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# The upright 2048x39 banks (166.6 um) set the core height: 625 rows of 0.27 um.
# The die is four times as wide as it is tall, with a margin of five rows.
export DIE_AREA = 0 0 685.8 171.45
export CORE_AREA = 1.35 1.35 684.45 170.1
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))grid_check.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))io.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude right:* -min_distance 2 -min_distance_in_tracks

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# REPORTS
export SKIP_REPORT_METRICS = 1

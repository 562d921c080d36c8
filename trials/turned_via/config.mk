# DESIGN
export DESIGN_NAME = motion_acc
export DESIGN_NICKNAME = motion_acc
export PLATFORM = asap7
export SDC_FILE = $(dir $(DESIGN_CONFIG))stand_in.sdc

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
# The vias of the turned banks' pins are read as a further LEF, after the
# bank's own, so that the router and the GDS merge both know them.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(dir $(DESIGN_CONFIG))turned_pin_vias.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export GDS_ALLOW_EMPTY = fakeram.*

# FLOORPLAN
# The core has the planned core height, 530 rows of 0.27 um.
export DIE_AREA = 0 0 177.12 147.42
export CORE_AREA = 2.16 2.16 174.96 145.26
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))floorplan.tcl
# The banks stand flush with the west edge of the core. A halo of 7 um takes
# out the 6 um of rows east of them, which would get no taps.
export MACRO_ROWS_HALO_X = 7
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(dir $(DESIGN_CONFIG))grid.tcl

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude left:*

# PLACEMENT
export PLACE_DENSITY = 0.60

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# REPORTS
export SKIP_REPORT_METRICS = 1

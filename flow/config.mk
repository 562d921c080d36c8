# DESIGN
export DESIGN_NAME = kingklip_roi
export DESIGN_NICKNAME = kingklip_roi
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(dir $(DESIGN_CONFIG))../build/synth/kingklip_roi.v
export SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/flow.sdc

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
export FLOORPLAN_ROWS = 1
export FLOORPLAN_WEST_STRIP = 30.0
export FLOORPLAN_MOTION_CHANNEL = 16.0
export FLOORPLAN_FEATURE_CHANNEL = 14.0
export FLOORPLAN_PAIR_GAP = 6.0
export FLOORPLAN_SOUTH_BAND = 7.56
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))grid_check.tcl

# BARRED CELLS
# The floorplan and the repair after placement run with the barred list too.
export PRE_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(dir $(DESIGN_CONFIG))dont_use.tcl

# SCAN INSERTION
# Plain flops become scan flops before the macros are placed.
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))scan_insert.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))io.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude right:* -min_distance 2 -min_distance_in_tracks
# Each group's span on its edge, from one macro group's side (or the core's)
# to another's, with an offset in um
export IO_NORTH_MV = u_motion_acc.*:left u_motion_acc.*:right
export IO_SOUTH_DET = u_track_table.*:left-10 u_track_table.*:right+10
export IO_SOUTH_FEAT = u_feature_store.*:left u_feature_store.*:right
export IO_SOUTH_ROI = u_feature_store.*:right core:right

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# LANE SLICES
# The slice registers are fixed and their lanes fenced before global
# placement. The band is the feature row's span, lanes 0 to 15 west to east,
# so the sampler lies west of it and the collector east of it. Its numbers
# come from the floorplan's sizes, on the 0.054 um site grid from the core
# edge at 1.35 um:
#   motion column ends at 1.35 + 30 + 4 x 20.33 + 2 x 16 + 6 = 150.67
#   output buffer starts at 684.45 - 33.25 = 651.2
#   feature row is 4 x (2 x 33.25 + 14) + 3 x 6 = 340 wide, centred between
#   them from 230.935, so 230.904 on the grid, and its last half starts at
#   537.678, so the row ends at 570.928
#   the row stands on the 7.56 um south band at 8.88 (on the M4 pin grid),
#   84 um tall, so it ends at 92.88, and the band starts above its 2 um halo
#   the band is 35 um tall, about 21 x 35 um a lane
# The floorplan script stops if the placed row no longer gives these numbers.
export PRE_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))lane_slices.tcl
export LANE_BAND_X0 = 230.904
export LANE_BAND_Y0 = 94.88
export LANE_BAND_X1 = 570.928
export LANE_BAND_Y1 = 129.88
# Stage column of each lane register, by name, and the number of columns
export LANE_STAGE_COLUMNS = input_* 0 product_* 1 corner_* 2 accumulator 3 bin_* 3 result 4
export LANE_COLUMNS = 5

# SCAN STITCHING AND PORT BUFFERS
# Chains are stitched by location after global placement, before repair, and
# the port buffers are moved next to their pins.
export PRE_RESIZE_TCL = $(dir $(DESIGN_CONFIG))resize_pre.tcl

# SPARE CELLS
# Groups of spare cells for metal-only changes, made after global placement
# (flow/spares.tcl). Groups stand on a grid over the rows, one in each lane's
# region, and flops in groups west of SPARE_CFG_WEST (um) are clocked by
# clk_cfg. The plan and its figures are in the specification (Spare cells).
export SPARE_PITCH = 38
export SPARE_MARGIN = 3
export SPARE_CELLS = INVx2_ASAP7_75t_L:2 BUFx4_ASAP7_75t_L:1 NAND2x2_ASAP7_75t_L:1 NOR2x2_ASAP7_75t_L:1 \
  AND2x2_ASAP7_75t_L:2 OR2x2_ASAP7_75t_L:2 XOR2x2_ASAP7_75t_L:1 XNOR2x2_ASAP7_75t_L:1 \
  AO21x2_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 AO22x2_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:1
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_CFG_WEST = 30
export SPARE_LEGAL_DISTANCE = 25
export SPARE_REACH = 30

# CORNERS
# Placement repairs and reports the slow corner alone. From the clock tree on,
# the stages read both corners, so that hold is repaired at FF too. The
# Makefile sets BOTH_CORNERS for those stages.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ifeq ($(BOTH_CORNERS),1)
export CORNERS = slow fast
endif

# CLOCK TREE
# The tree's skew is bounded to the 30 ps that port registers may stand from
# the mean arrival. Timing is repaired in the step after the tree, once the
# constraints are read again with the tree's arrivals (LAYOUT_SDC_FILE) and
# the SRAM clock gates hang on the tree. Each SRAM is clocked at least
# SRAM_EARLY_CLOCK ps ahead of its launching registers at FF, the plan's 45 ps
# and 5 ps for routing, and no more than SRAM_EARLY_SPAN beyond that where a
# net short of it by at most SRAM_EARLY_CLOSE can be taken instead. LVT
# buffers took the registers' latency at SS from about 640 to 520 ps and
# halved the hold buffers (runs/route_trial.rst).
export CTS_ARGS = -max_skew 30 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))clock_tree_pre.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))clock_tree_post.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export SRAM_EARLY_CLOCK = 50
export SRAM_EARLY_SPAN = 60
export SRAM_EARLY_CLOSE = 20
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTING
# Port budgets read again, and hold buffers that setup pays for taken out,
# before the repair on global routes (flow/global_route_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))global_route_pre.tcl
export HOLD_TRIM_SETUP = 20
export HOLD_TRIM_GUARD = 3

# DETAILED ROUTING
# Timing is repaired once more on extracted wires at both corners, before the
# fillers go in. The tool settings give the script (ROUTED_REPAIR_TCL). The
# flow drops HOLD_SLACK_MARGIN at this stage, so its value is passed again.
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# ROUTED TIMING ECO
# After detailed routing, a scripted stage repairs the routed database once
# more with a setup margin (flow/route_eco.tcl). On the compact derivative's
# first routed layout a port path that had taken four hold buffers kept
# +4.12 ps of setup at SS, against the 5 ps margin. With an 8 ps aim the
# stage reached +8.3 ps in the router's timer and +5.3 ps in the open timer
# after its hold repair, so it aims at 12 ps. Before the repair it takes out
# the hold buffers on paths under 20 ps of setup that hold at FF can spare.
# On the 4:1 outline it first brings the port registers within 25 ps of the
# mean clock arrival (flow/port_clocks.tcl), since routing left whole leaves
# of feature intake registers up to 46 ps late against sign-off's 33.9 ps.
export ECO_SETUP_MARGIN = 12
export ECO_HOLD_TRIM_SETUP = 20
export ECO_PORT_CLOCK_AIM = 25
export ECO_PORT_CLOCK_REACH = 30
# Each scan_in pin gets a buffer beside it on the routed layout, so that the
# timing models see the buffer's pin and not the wire to the pin's first
# cell (flow/route_eco.tcl, tools/routed_repair.tcl)
export ECO_SCAN_IN_BUFFER = BUFx4f_ASAP7_75t_L

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))final_report_pre.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# REPORTS
export SKIP_REPORT_METRICS = 1

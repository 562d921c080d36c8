# The compact derivative: the same block on a squarer outline sized at 62%
# utilization, for an SoC slot that can give it one. Every setting not
# changed here is the specified block's.
include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(dir $(DESIGN_CONFIG))../build/eco/synth/kingklip_roi.v

# FLOORPLAN
# 843 rows of core (227.61 um) hold the motion column upright over the output
# buffer, and 6,263 sites (338.202 um) the west strip, the motion column, the
# table channel, the track table and two bank pairs. With the 1.35 um margin
# the die is 340.902 x 230.31 um (78,513 um2).
export DIE_AREA = 0 0 340.902 230.31
export CORE_AREA = 1.35 1.35 339.552 228.96
export FLOORPLAN_ROWS = 2
export FLOORPLAN_WEST_STRIP = 13.16
export FLOORPLAN_NORTH_BAND = 2.7
export FLOORPLAN_TABLE_CHANNEL = 14.0
# POWER GRID
# Release 1.2's pitches dropped 5.47% on VDD and 4.88% on VSS at sign-off
# on this outline, against 3%, at the tops of the south pair channels under
# the lane band (38 mV against at most 18 mV elsewhere). With the M5 straps
# that feed the rails and the M9 straps that carry the supply pins halved,
# the drop was 3.72% and 3.84%, at the same channel tops, where the gated
# clock buffers of the feature store stand. The M8 straps are halved too
# (1 um wide, so that the layer stays about half metal), and every channel
# between macros up to 16 um wide gets a strap pair of its own.
export PDN_M5_PITCH = 2.7
export PDN_M8_PITCH = 5.4
export PDN_M8_WIDTH = 1.0
export PDN_M9_PITCH = 21.6
export PDN_CHANNEL_STRAPS_UP_TO = 16.5

# The 2 um of rows in each 6 um gap between two macros take no cells
export POST_TAPCELL_TCL = $(dir $(DESIGN_CONFIG))narrow_rows.tcl
export NARROW_ROW_WIDTH = 3.0

# PINS
# The NPU groups run west to east as roi_, det_ and feat_, each under the
# macro that it reads or writes
export IO_SOUTH_ROI = u_roi_out.*:left-40 u_roi_out.*:right
export IO_SOUTH_DET = u_track_table.*:left-10 u_track_table.*:right+10

# LANE SLICES
# The band lies between the two feature rows and spans the bank pairs, so a
# lane is 10.4 um wide and a stage column 2.09 um, with 8 rows a bit. The
# 4:1 columns would need 11 registers a bit in the input column and 9 in the
# product column. Here the input features take a column of their own, the
# product's control bits join the corner stage, and the result joins the
# accumulator, so that no column holds more than 8 registers a bit. The
# columns stand side by side clear of the taps, which a 2.09 um column
# cannot hold beside a register.
export LANE_BAND_X0 = 170.532
export LANE_BAND_Y0 = 94.88
export LANE_BAND_X1 = 337.54
export LANE_BAND_Y1 = 140.248
export LANE_STAGE_COLUMNS = input_features 0 input_* 1 product_vector_* 2 product_last_row 2 product_* 3 \
  corner_* 3 accumulator 4 bin_* 4 result 4
export LANE_COLUMNS = 5
export LANE_COLUMN_PACKING = 1

# SPARE CELLS
# A 27 um grid keeps 83 groups, 1.7% of the cell area, in spares on the
# smaller core (30 um gave 76 groups, 1.6%, once the gap rows were gone),
# and clk_cfg clocks the flops in the narrower west strip.
export SPARE_PITCH = 27
# Row pieces in the 2 um gaps between bank pairs are too short for a group,
# whose cells legalization then spread up to 28 um from its place. The
# 9.9 um pieces of the pair channels keep theirs, because the north pairs'
# channels have no other row within reach.
export SPARE_SHORTEST_ROW = 8
export SPARE_CFG_WEST = 14.5

# CLOCK TREE
# Routing took 9.6 ps off the track table's SRAM clock advance at FF (52.2 ps
# after the tree, 42.6 ps routed, against 45), twice the 5 ps that the
# specified block's setting leaves, so the tree aims 15 ps above the bar.
export SRAM_EARLY_CLOCK = 60

# Each SRAM clock gate stands beside its macro on a branch of its own
# (flow/clock_tree_post.tcl). Hung on the register tree, motion banks 0 and
# 2 climbed to nets near the root and came 124 to 127 ps ahead at FF, and
# bank 2's inputs missed setup at SS by 0.23 ps.
export SRAM_GATE_BRANCH = 1
export SRAM_BRANCH_SPAN = 15
export SRAM_BRANCH_REACH = 40

# ROUTED TIMING ECO
# The port registers of this outline stood within 26.4 ps of the mean at
# sign-off without moves (trial LC2), so they are left where the tree put
# them.
unexport ECO_PORT_CLOCK_AIM ECO_PORT_CLOCK_REACH
# Its timing models met the block on every port group without scan_in pin
# buffers (S16); the 1.6 GHz grade puts them in before global routing
# (SCAN_IN_BUFFER, flow/config_fast.mk)
unexport ECO_SCAN_IN_BUFFER

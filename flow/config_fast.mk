# The 1.6 GHz grade of the compact derivative: the same function, outline,
# macros, pins and floorplan, with clk_core at 625 ps and clk_cfg at
# 1,250 ps. Every setting not changed here is the compact derivative's.
include $(dir $(DESIGN_CONFIG))config_compact.mk

# CLOCK
# The constraints and synthesis take clk_core's period from this variable,
# and the reset bound and the functional scan port budgets follow it.
export CLK_CORE_PERIOD = 625

# CELLS
# SLVT cells are open to timing repair, which swaps a cell's threshold by
# the slack of its paths. Flops and clock buffers stay on RVT and LVT.
export ASAP7_USE_VT = RVT LVT SLVT

# CLOCK TREE
# The tree is bounded at 40 ps of skew rather than 30. At 30 ps the tree
# builder padded early branches with up to 1,949 buffers, and power came to
# 103.61 mW against the 102.8 mW goal (trial LF1); at 40 ps it built 1,604
# and power came to 100.70 mW (LF3). The port registers that the looser
# tree leaves outside 20 ps of the mean are brought back on routed wires
# (flow/port_clocks.tcl), and at this period a register that launches into
# clk_cfg's registers or takes their data counts as a port register too,
# since one of them stood 34.3 ps early in LF3 against sign-off's 31.25 ps.
export CTS_ARGS = -max_skew 40 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export ECO_PORT_CLOCK_AIM = 20
export ECO_PORT_CLOCK_REACH = 30
export ECO_PORT_CLOCK_CROSSINGS = 1
export ECO_PORT_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L

# GLOBAL ROUTING
# Each scan_in pin gets a buffer beside it, kept from the repairs with its
# port net (flow/global_route_pre.tcl)
export SCAN_IN_BUFFER = BUFx4f_ASAP7_75t_L

# ROUTED TIMING ECO
# The first routed trials of the grade read 3 to 4 ps less hold at FF in the
# open timer on sign-off's extraction than the router's repair had kept, on
# scan inputs inside the lanes (+6.4 ps against the 8 ps margin), so the
# stage aims 4 ps further on hold.
export ECO_HOLD_MARGIN = 14

# REPAIR
# Setup repair goes on closing the ends within reach when the worst end
# stays missed (tools/router_settings.tcl)
export REPAIR_CLOSE_REACHABLE = 1

# PORT BUFFERS
# Each input port's own buffer is an SLVT BUFx6f (flow/port_buffers.tcl)
export PORT_INPUT_BUFFER = BUFx6f_ASAP7_75t_SL

# SPARE CELLS
# The compact derivative's 27 um grid left 83 groups, 1.6% of the grade's
# larger cell area. A 24 um grid gives 93 groups, 1.8%. A 22 um grid gave
# 102 groups, 2.0%, but moved the intake registers of the mv_ ports so that
# their setup at SS fell from +15.0 to +3.4 ps, under the 5 ps margin.
export SPARE_PITCH = 24

# SLVT RECOVERY
# After the routed ECO, SLVT cells with 30 ps of setup in hand go back to
# LVT (flow/slvt_recover.tcl). FT6 came out with 28.3% SLVT, 17,623 of its
# 18,304 SLVT cells with 30 ps in hand.
export SLVT_RECOVER_SLACK = 30

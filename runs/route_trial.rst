Clock tree and routing trial
============================

These runs took the placed design of place_scan.rst (P10, +12.82 ps at SS
with ideal clocks) through the clock tree, global routing and detailed
routing. From the tree on, every stage reads the SS and FF corners and
repairs hold with a margin of 10 ps. The constraints are read again after
the tree, so that the port budgets count from the registers' mean arrival.
Placement ran on four threads as before, the later stages on eight. The
final run is R1, and the GDS was not written.

Clock tree
----------

The tree is built with a skew limit of 30 ps. Each SRAM's clock gate is
taken off clk_core before the tree is built and hung afterwards on a tree
net that clocks the SRAM at least 50 ps ahead of its launching registers at
FF, the plan's 45 ps and 5 ps for routing. The walk starts at the nearest
tree net and moves up its branch until the SRAM is early enough. ICGx1 took
about 80 ps to drive an SRAM clock pin, so these 14 gates are ICGx4.

======= ============================================ ========== ========== ========= ========== =========
run     flow                                         SS WNS     SS TNS     SS hold   FF WNS     FF hold
======= ============================================ ========== ========== ========= ========== =========
C1      tree, SRAM gates hung early                  -384.72    -53,053    +4.29     -89.14     +0.86
C2      C1, clk_cfg delayed to clk_core              -54.53     -23,477    +4.68     +122.18    +1.11
C3      C2, LVT clock buffers                        -37.62     -17,780    +11.27    +61.88     -68.68
C4      C3, SRAM gate kept on its best net           -31.56     -5,987     +20.38    +126.46    +1.01
======= ============================================ ========== ========== ========= ========== =========

Slack in ps, on placement estimates, after the repair that follows the tree.

- C1: the tree builder sees no relation between clk_core and clk_cfg, which
  are in step at their ports. It gave clk_core 623 to 657 ps of latency and
  clk_cfg 91 ps, so the crossings between them saw up to 560 ps of skew::

      -384.72  scan_lockup_15_1 (clk_core, falling) -> u_cfg_regs.rdata[18] SI
      -340.18  u_scheduler.fields[6] -> u_scheduler.requests[9]   8 hold buffers in series

  We take the chains of hold buffers to come from the clk_cfg to clk_core
  paths, whose logic the clk_core paths share. A chain of BUFx4 cells at the root of
  clk_cfg now delays its tree until the mean arrivals of the two clocks
  agree, taken over both corners (15 buffers in C4).
- C3: with LVT clock buffers the registers' latency fell from 623 to 657
  ps to 503 to 536 ps. In the same run the walk for the output buffer, in
  the north-east corner far from the trunk, climbed to the root, because
  each level's wire cost more than the level gained. That SRAM was then
  clocked 200 ps late and missed hold at FF. The gate now
  stays on the net that clocked it earliest, and a warning names it.
- C4 is the flow as it stands. It took 2,794 hold buffers, against 5,783
  in C2. Setup still misses at SS after the tree, on the lane products
  (``g_lane[14].u_lane.corner_sum[15]``, -31.56 ps). In C2 the launching and
  capturing registers of such a path, behind different clock gates, were
  clocked 100 ps apart. The repair at global routing closed it.

Routing
-------

Global routing left no real overflow: 15 gcell edges exceed the reduced
capacity by one track each, with free tracks on all of them. Detailed
routing converged in six iterations, 3,171 violations to none. Timing on
extracted wires then missed by 21.8 ps, so the flow now repairs once more on
extracted wires before the fillers go in. That repair routed its changes
again, to no violations, in two rounds::

    Routed: setup slack -21.859, total -32.022, hold slack -14.220
    Round 1 kept: setup slack 0.101, total 0.000, hold slack 10.001
    Round 2 kept: setup slack 1.406, total 0.000, hold slack 10.001

=============================== ========= ========== ========= ========= ========= =========
stage (R1)                      SS WNS    SS TNS     SS hold   FF WNS    FF hold   FF TNS
=============================== ========= ========== ========= ========= ========= =========
placement (P10, ideal clocks)   +12.82    0          -         -         -         -
clock tree                      -31.56    -5,987.06  +20.38    +126.46   +1.01     0
global route                    -3.56     -7.75      +18.51    +133.73   -1.39     0
detailed route, no repair       -21.77    -31.55     -14.08    +163.31   -5.33     0
detailed route and repair       +1.42     0          +27.62    +125.09   +10.04    0
=============================== ========= ========== ========= ========= ========= =========

Slack in ps. FF TNS is the setup total, and every hold total after the
repair is 0. The row without repair is the first routed run, whose hold
misses were clk_core to clk_cfg paths (``u_cfg_regs.rdata[14]``, -14.08 ps
at SS) and whose setup misses were ``scan_out[15]`` and five registers.

- Cells: 67,019 placed, 72,276 after the tree (2,420 clk_core buffers,
  14 for clk_cfg, 15 delay buffers, 1,083 repair and 2,794 hold buffers).
  The routed repair added 1,821 hold buffers for 97 ends that missed. We
  expect that most of them went to ends that met by less than the 10 ps
  margin.
- Area 48,477 um2 after routing, 42% of the core.
- Router violations 0, antenna violations 0.
- clk_core registers at 503 to 536 ps (the tree builder's figure, skew
  33.2 ps), clk_cfg delayed to match. report_clock_skew gives 254 ps for
  clk_core at SS after routing, between ``u_feature_store.write_bank[1]`` and
  an SRAM's clock gate, which is hung early on purpose, and 28 ps for
  clk_cfg.

Early SRAM clock
----------------

How far each SRAM clock pin comes ahead of the mean arrival of the registers
that drive its inputs, in ps, after routing:

============================ ======= =======
SRAM                         SS      FF
============================ ======= =======
feature bank 0 half 0        79.7    58.6
feature bank 0 half 1        76.8    56.6
feature bank 1 half 0        87.9    61.8
feature bank 1 half 1        95.0    63.4
feature bank 2 half 0        89.2    63.1
feature bank 2 half 1        133.8   92.2
feature bank 3 half 0        69.6    51.5
feature bank 3 half 1        75.0    51.6
motion bank 0                75.8    47.6
motion bank 1                76.3    48.1
motion bank 2                83.0    54.0
motion bank 3                85.8    56.5
output buffer                96.8    56.2
track table                  78.9    53.7
============================ ======= =======

Every SRAM is at least 45 ps early at FF after routing. After the tree the
output buffer was only 36.5 ps early at FF, below the plan's 45 ps, and its
inputs then took hold buffers.

Runtime
-------

On eight threads: clock tree step 55 s (1.3 GB), global routing with repair
16 s (1.4 GB), detailed routing with the repair 17 s (2.2 GB), fillers 1 s.
``make route`` from the placed design took under three minutes with the
reports and pictures, and placement from the netlist about three more on
four threads. The last run repeated every figure above to 0.1 ps.

Sign-off
--------

The slack and electrical checks of sign-off on the routed DEF of R1
(``--only slack,electrical``, a copy of the configuration with the routed
DEF under ``[files]``) both passed, in 125 s. They ran on the run before
the last, whose flow differed only in names and comments:

========== ========== =========
corner     setup      hold
========== ========== =========
SS         +0.27      +26.07
TT         +76.37     +16.54
FF         +117.10    +7.73
========== ========== =========

Slack in ps, functional mode. Shift mode passed with the same hold slack
and over 600 ps of setup slack. Sign-off
reads setup at SS 1.1 ps and hold at FF 2.3 ps worse than the flow, so the
10 ps hold margin left 7.7 ps. Setup at SS has no margin left at all.

route_trial.png beside this record is the routed R1 design.

The committed flow
------------------

The flow was then committed (3a19eda) and run again in the main checkout,
every stage on four threads. It gave the R1 figures above to the
picosecond: SS setup +1.42 ps, SS hold +27.62 ps, FF setup +125.09 ps, FF
hold +10.04 ps, and no router violation. Sign-off's placement, macros,
grid, routing, slack, electrical and clocks checks then ran on its routed
DEF::

    PASS  placement    4 of 4 items passed, 37 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  electrical   13 of 13 items passed, 141 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  macros       19 of 19 items passed, 142 s
    PASS  routing      6 of 6 items passed, 468 s
    FAIL  clocks       15 of 16 items passed, 601 s
            fail port_skew/func/SS/clk_core: 0.035771 ns (at most 0.0339),
            u_feature_store.g_bank[3].write_data[80]$_DFFE_PP_/CLK at 0.4997,
            mean 0.4639; 18 of 1535 port registers over
    figures: setup_slack_ns=0.000274 hold_slack_ns=0.007728

The worst setup path is ``scan_in[15]`` into a configuration register's scan
input, and the worst hold path at FF a lane's scan input. The port skew
miss comes from the feature bank write words, which take feat_tdata
directly since each bank pair got its own copy (9e5e660). They lie along
300 um of the row, and the tree clocks the east-most pair 36 ps after the
mean of the port registers. It stands in signoff/pending. Moving the first
register of feat_tdata next to its pins would end it.

Not checked
-----------

- The GDS, DRC beyond the router's own check, and antennas beyond the
  router's count.
- The delay of clk_cfg is set on placement estimates, over both corners
  loaded in one session. Sign-off's slack check passed the crossings one
  corner at a time, but the balance will move with any change to the tree.
- The rest of sign-off: crossings, power, IR drop, the gate-level
  simulations, DRC and LVS, which need the GDS or the workload's activity.

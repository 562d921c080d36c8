1.6 GHz grade: trials and compact-fast 1.0
==========================================

The grade is the compact derivative with clk_core at 625 ps and clk_cfg at
1,250 ps (doc/specification.rst, 1.6 GHz grade). Every port budget stays in
absolute time, so each register-to-register path loses 53 ps and each port
path the whole 53 ps of its inside share. We ran the trials with
``make OUTLINE=fast final`` at 8 threads in the working tree, about 10 to 12
minutes each from floorplan to the timed routed layout, and read every
trial by endpoint group at placement, global route and after routing
(``make groups-place groups-grt groups-route``, scripts/slack_groups.py).
Placement has ideal clocks. At global route the constraints are read again
on the tree in a session of one corner. After routing the open timer reads
sign-off's extraction of the final DEF. Setup is at SS and hold at FF in
func mode.

![Routed layout of FT8, the layout of compact-fast 1.0 (run S13 rebuilt it byte for byte in a clean clone of 7a89c49)](compact_fast_final.png)

Trials
------

====== ========================================================= ======= ======= ======== ======== ======== =========================================
run    change                                                    placed  grt     routed   hold FF  SLVT     result
====== ========================================================= ======= ======= ======== ======== ======== =========================================
FT1    compact 1.0's netlist and settings at 625 ps              +6.32   -38.37  -11.47   +4.86    0%       lane corner sum and products fail; hold short
FT2a   SLVT open to repair, SRAM gates on branches               +13.40  -1.82   +2.03    +9.61    20.5%    ports now the worst class
FT2b   branch source: latest early net within 40 um              -       -       -1.08    -        20.5%    motion gates still fed from the root net
FT2c   branch tiers by reach; port budgets read again and hold   -       -       +3.56    +6.38    19.8%    hold at FF short on lane scan inputs
       buffers that setup pays for taken out before global route
FT3    the grade's RTL change set, synthesized at 625 ps;        +10.95  -1.44   -2.19    +10.25   9.8%     input port paths fail (feat_tdata, mv_tdata)
       ECO aims at 14 ps of hold
FT4    input port buffers SLVT BUFx6f; repair closes reachable   -       -       +0.62    +10.89   18.3%    repairs took the port buffers back; hold
                                                                                                            ends                                                                                                   padding of 6 buffers on one input
FT5    the repairs take no RVT buffer (hold buffers LVT)         +10.82  0.00    +11.10   +10.45   14.5%    all checks pass; spares 1.7%
FT6    spare grid 24 um                                          +15.09  0.00    +15.03   +11.92   28.3%    SLVT over 25%; spares 93 groups, 1.8%
FT7    spare grid 22 um                                          -       -       +3.40    +9.42    19.7%    mv\_ intake under the 5 ps margin; 2.0%
FT8    24 um grid again; SLVT cells with 30 ps of setup back to  +15.09  0.00    +15.18   +11.92   2.3%     all checks pass (taken)
       LVT after the routed ECO
====== ========================================================= ======= ======= ======== ======== ======== =========================================

A dash marks a stage database that the next trial overwrote before its
groups were read. The global-route worst of 0.00 ps in FT5 and FT6 is a
scan lockup latch, which borrows time. SLVT is the share of standard cells
on the routed DEF (scripts/vt_share.py).

First trial at 625 ps
---------------------

FT1 is compact 1.0's layout, netlist and settings with the period alone
changed, so it shows every class that the 53 ps opens. Worst setup by
endpoint group (ps):

============================================= ========= ========== =======
group                                         placement global     routed
                                                        route
============================================= ========= ========== =======
whole design                                  +6.32     -38.37     -11.47
lane products (input to product)              +10.88    -38.37     -9.74
lane four-corner sum (product to corner)      +6.32     -32.58     -11.47
lane accumulators                             +19.44    -15.28     +8.81
lanes to the collector (u_roi_out)            +42.54    -18.33     +8.16
sampler (u_roi_sampler)                       +18.92    -11.79     +2.13
box propagator (u_box_prop)                   +21.37    -2.07      +5.69
motion_acc registers (mv\_ ports)             +16.91    +10.56     +4.97
feature_store registers (feat\_ ports)        +31.91    +18.65     +2.17
track table registers (det\_ ports)           +56.85    +35.16     +4.32
motion bank 0 SRAM gate enable                +149.25   -15.78     +1.20
motion bank 0 SRAM inputs                     +96.93    +4.98      +19.19
feature bank 3 SRAM inputs                    +87.23    -8.70      +20.42
feature bank 3 SRAM gate enable               +131.18   -8.25      +14.08
infer_req output                              +77.54    -34.18     +40.16
scan_out outputs                              +72.36    -27.65     +44.66
============================================= ========= ========== =======

The class that held CT10's -6.67 ps at global route was the sampler's
displacement reads into motion bank 0 (u_roi_sampler.displacement_valid to
addr_in[7] of u_motion_acc.g_bank[0], read again from CT10's global-route
report). In FT1 these endpoints' worst paths come from motion_acc's own
intake stage (s0_zero to ce_in), +4.98 ps at global route and +19.19 ps
after routing, so the bank inputs as a whole are that class. The classes
that fail at 625 ps are the lane products and the four-corner sum (the
plan's third lever and a class it had not named), the SRAM gate enables of
motion banks 0 and 1 and the writes into feature bank 3, the lanes into the
collector at global route, and, once those were mended, the input ports.
Hold at FF came out +4.86 ps after routing.

Levers
------

- SLVT by slack (FT2a). ``ASAP7_USE_VT = RVT LVT SLVT`` lets every repair
  swap a cell's flavor by the slack of its paths. It took the lanes from
  -38.37 ps to +4.87 ps at global route, and the routed design from
  -11.47 ps to +2.03 ps, with 20.5% SLVT. The lanes kept over 18 ps
  routed from FT3 on, so no register went into the four-corner sum and the
  bin latency stays 8.
- SRAM gates on branches (FT2a to FT2c). Each gate is placed beside its
  macro's clock pin and fed from the latest tree net that clocks the macro
  early enough through it, first within 40 um, then within 80 and 160 um,
  with LVT buffers beside the gate until the advance is at most 15 ps past
  the 60 ps aim. FT2a took the nearest driver instead and hung all four
  motion gates on the root's own net with 8 buffers each, the most it
  allowed, still 83 to 95 ps ahead at FF after the tree. FT2b took the
  latest net within 40 um but found none near the motion column and fell
  back on the root's net with 9 and 10 buffers (62 to 72 ps), so FT2c
  widens the reach in tiers and never takes the port's net. The motion gate
  enables went from -15.78 ps (FT1, global route) to +67.85 ps (FT2a).
- Port budgets read again before global routing (FT2c). The references
  that the constraints chose when the tree was built had drifted 30 to
  40 ps from the registers' mean arrival after the tree's repair, which
  made the flow's own global-route view of the input paths 35 ps worse and
  of the output paths better than sign-off's. Hold buffers on paths under
  20 ps of setup that keep 13 ps of hold at FF without them are taken out
  there too (39 of 175 in FT2c, 9 of 66 in FT5).
- The RTL change set (FT3). The feature write stage and the motion bank
  registers (doc/specification.rst, 1.6 GHz grade, RTL changes) took feature
  bank 3's inputs from -8.70 ps (FT1) to +10.05 ps at global route and
  +27.02 ps routed, and the motion bank 0 gate enable to +93.30 ps and
  +105.18 ps.
- Input ports (FT4, FT5). After FT3 only input port paths failed. The
  worst, feat_tdata[104], carried four hold buffers (139 ps at SS) ahead of
  a BUFx2 that drove 17 fF at a 105 ps slew, while it kept 38.2 ps of hold
  at FF. An SLVT BUFx6f at each input (FT4) was taken back by the repairs
  and gave +0.62 ps. The capture registers of the input ports stand 16 to
  34 ps after the reference in nominal delay, and with 5% on each side of
  a 250 to 440 ps latency the hold window asks for 60 to 70 ps of delay at
  FF. An LVT BUFx2 gives it for 1.74 ps at SS a picosecond, an RVT one for
  1.90 (first entry of the Liberty tables), so FT5 bars RVT buffers from
  every repair: +11.10 ps routed.
- Hold aim of the routed ECO (FT3). FT2c's routed hold at FF was +6.38 ps on
  scan inputs inside the lanes, where the router's repair had kept 10 ps,
  so the ECO stage aims at 14 ps (ECO_HOLD_MARGIN). Hold at FF stayed
  between +10.25 and +11.92 ps from FT3 on.
- Repair closes the reachable ends (FT4). After the tree in FT3 the repair
  stopped on one port path that the constraints of that stage read 64 ps
  short and left the lanes 41 ps short. With the router's close_reachable
  setting it goes on with the other ends.
- Spares (FT6, FT7). The compact derivative's 27 um grid gave 83 groups,
  1.6% of the grade's larger cell area.

Final layout and sign-off
-------------------------

FT8 is the layout of compact-fast 1.0. S13 rebuilt it in a clean clone of
7a89c49 beside the locked files with an empty HOME, with ``make
signoff-compact-fast FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` (54 min 5 s in
all), and its final DEF equals FT8's by hash (58234b2c...). CI's run at 4
threads gave the same DEF. Sign-off under
signoff/kingklip_roi_compact_fast.toml:

    SIGNOFF PASS kingklip_roi_compact_fast: 29 passed; not applicable:
    frozen, antenna, levels, faults, record

The lock check counts two items (review rows C12 and G4), the goals four
(period_ns 0.625, power_mw 101.6 against 102.8, and the locked limits'
two). The flow's routed timing equals sign-off's in all 9 figures that it
compares (``make correlation``). The target then failed on ``make
views-compare``, which finds 50 of 52 figures within 1 ps or 1% (G12).

Worst path of each corner and mode, from sign-off's timing reports (the
reports round to 0.1 ps; setup in shift mode is the rst_n bound of 625 ps):

====== ====== ===== ========= ====================================================================
mode   corner check slack     path
====== ====== ===== ========= ====================================================================
func   SS     setup +15.2     mv_tvalid to u_motion_acc.s0_vectors[55]
func   TT     setup +93.1     mv_tvalid to u_motion_acc.s0_vectors[55]
func   FF     setup +135.6    mv_tvalid to u_motion_acc.s0_vectors[12]
func   SS     hold  +31.8     g_lane[0] input_weights[45] to input_group[1]
func   TT     hold  +21.9     g_lane[10] input_weights[53] to input_weights[9]
func   FF     hold  +11.9     g_lane[10] product_last_row[13] to product_vector_one[13]
shift  SS     setup +582.2    rst_n to u_reset_sync.first_stage (bound 625 ps)
shift  TT     setup +596.2    rst_n to u_reset_sync.first_stage
shift  FF     setup +603.7    rst_n to u_reset_sync.first_stage
shift  SS     hold  +31.8     as in func mode
shift  TT     hold  +21.9     as in func mode
shift  FF     hold  +11.9     as in func mode
====== ====== ===== ========= ====================================================================

The rst_n path keeps +582.2 ps against its 625 ps bound at SS (G5).

SRAM clock windows of FT8 (ps; advance at FF, worst setup at SS of the
inputs with the gate's enable, and of the read path into the read
registers), after the tree and after routing:

========================== ======= ====== ======= ======= ====== =======
macro                      tree                   routed
-------------------------- ---------------------- ----------------------
\                          ahead   inputs read    ahead   inputs read
========================== ======= ====== ======= ======= ====== =======
feature bank 0, half 0     64.8    66.9   297.1   62.5    46.1   283.3
feature bank 0, half 1     66.9    36.1   286.7   65.0    44.1   287.7
feature bank 1, half 0     77.8    12.9   311.5   77.3    30.0   311.2
feature bank 1, half 1     78.1    3.9    295.9   79.5    27.4   298.5
feature bank 2, half 0     65.6    101.3  296.1   65.7    95.2   288.6
feature bank 2, half 1     64.9    56.1   294.1   64.6    63.6   292.4
feature bank 3, half 0     72.3    43.4   209.2   72.5    66.8   223.9
feature bank 3, half 1     71.8    30.5   210.8   72.1    39.4   224.8
motion bank 0              68.9    156.2  273.1   67.6    164.3  256.8
motion bank 1              68.6    132.1  271.6   67.2    129.3  255.6
motion bank 2              69.8    182.4  273.1   65.0    208.7  270.2
motion bank 3              68.1    128.6  257.8   62.1    159.8  253.8
output buffer              60.4    91.5   407.7   58.3    121.8  404.1
track table                62.7    77.1   397.6   60.5    78.9   397.3
========================== ======= ====== ======= ======= ====== =======

Every gate stands beside its macro. The motion banks' branches start on
level 3 and 5 nets of the tree (clknet_3_0_0 up to 120.9 um from bank 0's
gate, clknet_5_2_0 51 um from bank 2's), with no branch buffer; compact
1.0's motion bank 0 was 151.3 ps ahead at FF after routing (C8), and the
largest advance here is 79.5 ps.

Other figures of FT8 (S13 unless named): global-route overflow 364 tracks
on 317 gcell edges after the router's repair rounds, none left after
detailed routing (0 router violations); utilization 63.8% on the routed
DEF (cells 10,265 um2 with taps); 64,642 placed cells; SLVT 2.33% of the
standard cells; spares 93 groups, 1,581 cells, 1.8% of the cell area,
largest reach 23.4 um, one group in every lane region; 16 chains, all
shifting at 100 MHz; 3,952 slice registers fixed where they were placed;
port registers 25.3 ps from the mean clock arrival (31.25 ps is 5% of
625 ps); clock slew 48.0 ps at TT; static drop 2.43% (17.0 mV) on VDD;
DRC no judged rule broken (115,489 unjudged markers); LVS, equivalence,
RTL, gate-level simulation, crossings and structure pass; bench 392 cycles
a track, coverage 99.83% of lines and 99.43% of branches, mutants 96.7%
and 85%.

Power by group on the workload (``make power-report`` on S13 and on
compact 1.0's release run of S12's layout, mW):

=================== =========== ======= =====================================
group               compact 1.0 grade   note
=================== =========== ======= =====================================
clock tree buffers  12.832      17.217  more buffers and 1.6/1.475 of the rate
clock gates         2.075       2.295
register clock pins 11.834      13.458  278 more registers
register data       2.816       3.441
combinational logic 10.043      12.408
repair buffers      4.080       3.662
hold buffers        1.028       1.495   10,174 cells against 8,450
port buffers        0.072       0.059
SRAM (Liberty)      8.090       8.605   leakage 1.805 in both
SRAM estimates      39.000      39.000  fixed, do not scale with the clock
total               91.871      101.639 goal 102.8 (98.0 for compact 1.0)
=================== =========== ======= =====================================

Compact 1.0 against the grade
-----------------------------

============================== ========================= =========================
figure                         compact 1.0 (S12)         compact-fast 1.0 (S13)
============================== ========================= =========================
clk_core, clk_cfg              678 ps, 1,356 ps          625 ps, 1,250 ps
setup at SS, TT, FF            +12.08, +115.66, +167.59  +15.18, +93.08, +135.58
hold at FF, SS, TT             +9.90, +25.78, +18.96     +11.92, +31.81, +21.93
shift setup at SS, hold at FF  +630.39, +9.90            +582.17 (rst_n), +11.92
power on the workload          91.87 mW                  101.64 mW
static drop on VDD             2.15%                     2.43%
port register skew             20.9 ps                   25.3 ps
clock slew at TT               46.6 ps                   48.0 ps
SRAM advance at FF, routed     65.1 to 151.3 ps          58.3 to 79.5 ps
SLVT share                     0%                        2.33%
spares                         83 groups, 1.7%           93 groups, 1.8%
placed cells, synthesis cells  58,779, 42,659            64,642, 45,815
registers                      11,506                    11,784
utilization, routed            63.0%                     63.8%
die                            340.902 x 230.31 um       the same
bin latency, cycles a track    8, 392                    8, 392
============================== ========================= =========================

Release run
-----------

``signoff run signoff/kingklip_roi_compact_fast.toml --release -j 8`` in the
same clean clone, on S13's layout and report (41 min 48 s):

    SIGNOFF PASS kingklip_roi_compact_fast: 30 passed; not applicable:
    frozen, antenna, levels, faults

The record check compared 16 of 16 figures with S13's rows in
runs/signoff.csv, and the lock check passed its two items.

Not done or not met
-------------------

- The timing models miss the block on the scan ports' setup in func mode
  (1.85 ps at SS, 2.19 ps at FF, against 1 ps); the cause was not traced
  (G12).
- Spares are 1.8% of the cell area, not 2% (G10).
- The bench cannot drive a pass in the first cycle that the rules allow
  after a map's last beat, and no case sees the map's end one or two edges
  off its last write (G9).
- Mutant 104 survives (G11). LANES 4 and 8, the four-state bench and the
  gate-level runs of the new case were not run on the grade's RTL by the
  project's own targets; sign-off's gatesim passed.
- The SRAM views are typical only, as for the other products, and the
  shift-mode hold is not compared between flow and sign-off.

Compact-fast 1.0.1 (runs/compact_fast_1_0_1.rst) traces and closes the
model miss (G12) and the first-cycle case (G9), and keeps this layout's
placement and tree.


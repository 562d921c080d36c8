Compact-fast 1.0.1
==================

Compact-fast 1.0 is the compact derivative at 625 ps, and its released
layout is S13's (the grade's record, Final layout and sign-off). This record
collects what we found on that layout for the next release of the grade.

Hold buffers
------------

S13's layout has 10,174 hold buffers among its 64,642 placed cells, against
8,450 in compact 1.0 and 6,640 in release 1.0. They are 6,602 BUFx2 and
3,531 BUFx4 of the LVT library and 41 SLVT buffers, 845.0 um2 in all (8.2%
of the 10,265 um2 of cells), and they draw 1.495 mW on the workload (internal
1.176, switching 0.305, leakage 0.013 mW). The power of each buffer is from
sign-off's own power table of the layout, from the power check run into a
folder of its own, which gave power_mw=101.64 as S13 did. The areas are the
LEF sizes.

We followed every buffer forward through the buffers after it to the
endpoints it reaches, and took the worst hold path of each endpoint at FF in
functional mode, timed as the routed timing times it (open timer, sign-off's
extraction, clk_core at 625 ps). A buffer that drives logic serves the worst
hold path through the logic input it drives. A buffer on the paths of
several endpoints (927 of them) is counted with the path of least slack. The
groups follow the path: its startpoint for input ports and SRAM reads, its
endpoint otherwise. No path starts at an SRAM output or ends at an SRAM pin,
so those two groups are empty.

======================= ======= ===== ========= ======== ======= ======= =======
group                   buffers share endpoints area um2 dynamic leakage total
                                                         mW      mW      mW
======================= ======= ===== ========= ======== ======= ======= =======
other scan inputs       4,062   39.9% 2,481     326.83   0.224   0.005   0.229
lane scan inputs        2,369   23.3% 1,371     201.51   0.954   0.003   0.956
input ports             1,463   14.4% 374       125.93   0.018   0.003   0.020
u_roi_sampler           741     7.3%  366       61.08    0.065   0.001   0.066
u_feature_store         529     5.2%  216       45.91    0.004   0.001   0.005
lane pipeline stages    355     3.5%  155       29.64    0.175   0.000   0.175
u_cfg_regs              350     3.4%  80        30.41    0.000   0.001   0.001
output ports            92      0.9%  61        6.74     0.036   0.000   0.036
u_box_prop              69      0.7%  52        5.35     0.000   0.000   0.000
u_scheduler             67      0.7%  34        5.70     0.000   0.000   0.000
u_roi_out               52      0.5%  51        3.79     0.006   0.000   0.006
u_motion_acc            25      0.2%  12        2.08     0.000   0.000   0.000
all                     10,174  100%  5,252     844.97   1.482   0.013   1.495
======================= ======= ===== ========= ======== ======= ======= =======

The scan inputs hold 63% of the buffers, and the lane scan inputs alone
draw 64% of the buffers' power. A lane register's QN changes with the lane's
data in every pass, and the buffers on the scan link behind it change with
it (0.40 uW a buffer, against 0.06 uW on the other scan inputs).

The stage that put each buffer in is read from the names in the tree's DEF
and in the parasitics written after the routed repair:

======================= ========== ================= ==========
group                   clock tree global and detail routed ECO
                                   routing
======================= ========== ================= ==========
other scan inputs       1,066      1,951             1,045
lane scan inputs        879        1,402             88
input ports             860        587               16
lane stages and units   601        1,465             122
output ports            0          92                0
all                     3,406      5,497             1,271
======================= ========== ================= ==========

Typical paths
~~~~~~~~~~~~~

A typical path is the group's median in hold buffer delay. Times are at FF
in ps, register names without their ``$_DFF*`` suffix. Launch is the early
clock arrival at the launching register (for an input port, its arrival: the
reference register's early arrival and the 0 ps minimum input delay),
capture the late arrival at the capturing register, and skew is capture less
the clock reconvergence credit (CRPR) less launch. Data is the path's own
delay without the hold buffers, required is the uncertainty and the
library's hold time, and the hold buffers' delay counts each cell and the
wire after it. Slack is data + hold buffers - skew - required.

==================== ============================================ ====== ======= ==== ===== ===== ======== ========= =====
group                endpoint (startpoint)                        launch capture CRPR skew  data  required hold      slack
                                                                                                           buffers
==================== ============================================ ====== ======= ==== ===== ===== ======== ========= =====
other scan inputs    u_roi_out.collector[238]/SI (collector[136]) 202.7  237.5   27.4 +7.4  39.9  16.9     14.0 (1)  29.6
lane scan inputs     g_lane[10] corner_group[2]/SI                228.9  264.3   20.9 +14.5 41.5  14.8     18.0 (1)  30.2
                     (product_vector_zero[2])
input ports          u_feature_store.low_half[118]/D              209.8  253.5   0    +43.7 49.0  11.4     48.2 (4)  42.1
                     (feat_tdata[118])
u_roi_sampler        queue[1][71]/D (bank_product[16])            199.9  237.2   8.9  +28.3 86.9  11.4     23.4 (2)  70.5
u_feature_store      g_bank[1].write_data[187]/D (high_half[59])  216.7  281.5   20.9 +43.9 65.2  16.1     37.9 (2)  43.2
lane pipeline stages g_lane[5] product_first/D (input_first)      191.8  241.9   16.5 +33.7 46.8  15.1     29.6 (3)  27.6
u_cfg_regs           fields_cfg[8]/D (u_scheduler.fields[8])      213.1  248.6   0    +35.5 51.1  32.6     57.6 (4)  40.7
output ports         scan_out[14] (u_reset_sync.reset)            214.8  209.8   0    -5.1  56.7  8.0      21.9 (2)  75.6
==================== ============================================ ====== ======= ==== ===== ===== ======== ========= =====

The lane scan input's report, shortened:

::

   3.685  228.875 ^ g_lane[10].u_lane.product_vector_zero[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  41.302  270.177 v g_lane[10].u_lane.product_vector_zero[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
  17.991  288.343 v hold12536/Y (BUFx4_ASAP7_75t_L)
          288.385   data arrival time
  19.569  239.628 ^ clockgate$_186/GCLK (ICGx2_ASAP7_75t_L)
   5.342  264.294 ^ g_lane[10].u_lane.corner_group[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   8.000  272.294   clock uncertainty
 -20.896  251.398   clock reconvergence pessimism
   6.831  258.229   library hold time
           30.156   slack (MET)

The launching register hangs behind clockgate$_262 and the capturing one
behind clockgate$_186, and the two clock paths part 100.5 ps and 115.0 ps
before the registers.

Medians of every path that a group's buffers serve (FF, ps), and the
buffers that could go (next section):

==================== ===== ===== ===== ======== ======= ===== ========= ========= ========
group                paths skew  data  required hold    slack off at 14 off at 8  CRPR
                                                buffers       ps        ps
==================== ===== ===== ===== ======== ======= ===== ========= ========= ========
other scan inputs    2,483 +10.9 39.1  16.0     14.0    29.6  2,033     3,063     22.9
lane scan inputs     1,371 +19.2 43.3  16.5     18.0    28.4  807       1,423     20.3
input ports          489   +37.0 33.6  11.4     48.2    38.4  543       712       0
u_roi_sampler        386   +25.7 51.9  12.6     23.4    38.4  653       699       8.9
u_feature_store      223   +40.9 60.3  16.0     37.9    43.3  303       376       20.9
lane pipeline stages 164   +36.9 63.7  14.5     29.7    42.6  213       256       12.7
u_cfg_regs           81    +39.8 57.7  32.3     57.6    44.8  152       181       0
output ports         61    +5.7  61.3  8.0      21.9    72.4  92        92        0
all                  5,409                                    4,962     6,996
==================== ===== ===== ===== ======== ======= ===== ========= ========= ========

Every one of the 5,409 paths is tightest at FF. At TT and SS the same paths
keep more, since the buffers grow with the corner.

Causes
~~~~~~

- Scan order. The chains are stitched by place within 16 stripes, with
  only the root clock kept together (flow/scan_stitch.tcl), so neighbours on
  a chain often hang on different clock gates. Of the 11,586 links from flop
  to flop, 7,577 join registers behind different gates (or one gated and one
  not), and 3,686 of these carry hold buffers. Of the 4,009 links within a
  gate, 131 do. The link is a bare QN to SI wire of about 40 ps, the
  requirement is 15 to 17 ps, and the capture branch is later by 11 ps
  (other scan inputs) to 19 ps (lanes) after the CRPR credit, over 50 to
  110 ps of clock path that the two do not share.
- Skew between leaves and the uncommon tree. The same late capture sets the
  lane pipeline stages (+36.9 ps, where each group of lane registers has its
  own gate with a small tree below it, and these trees differ in depth and
  in where they hang on the main tree), u_feature_store (+40.9 ps, where the
  registers that write the SRAMs have a delay buffer on their clock so that
  the SRAM is clocked early) and u_roi_sampler (+25.7 ps). The early and
  late derates on the part of the tree the two do not share are in this
  skew.
- Direct register-to-register paths. The median data path is 34 to 65 ps
  at FF: a clock-to-Q of 30 to 45 ps and at most a few cells.
- Port budgets. The minimum input delay is 0 ps from the reference
  register's early arrival, and a port's path gets no CRPR credit, so the
  capture registers 37 ps later (median) need the padding. Most are the
  feature, motion and detection data (feat_tdata 168 paths, det_tdata 82,
  mv_tdata 70). The clk_core to clk_cfg crossings (u_cfg_regs, u_scheduler)
  carry the 28 ps inter-clock uncertainty for the SoC's 20 ps pin skew.
- Padding past the aim. The median path keeps 28 to 48 ps of hold at FF,
  against sign-off's 8 ps and the routed repair's 14 ps aim, and the output
  ports 72 ps. 3,406 buffers date from the repair after the tree, on
  placement parasitics and with port references that drifted 30 to 40 ps
  once the tree was repaired (the grade's record, Levers). Only one step,
  before global routing, takes buffers out, and only on paths under 20 ps
  of setup (6 in S13's run). The router's own timer reads the same slack as
  the open timer (28.38 ps on the other scan input's typical path), but its
  hold repair also pads ends that meet its margin narrowly, for coupling and
  variation: run again on S13's final DEF and extraction at FF with an 8 ps
  margin, it found no end short of the margin and still added 487 buffers
  at 973 ends.

The padding costs setup at SS on port paths. The grade's worst setup path,
mv_tvalid to u_motion_acc.s0_vectors[55] (+15.18 ps at SS), carries
hold52488, hold48978 and hold53977, 71.7 ps at SS, and the ends they serve
keep 24.8 to 36.7 ps of hold at FF.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

Buffers that could go. In the timer, each buffer in turn lost its cell
delay where every path through it kept the aim at FF without it, those on
paths of least setup slack first. The wire after it stays, and the driver's
load and the routing are left as they are. The layout was then timed
without them at TT and SS:

================ ======= ======== ===== ========= ======== ======== ======== ========
kept at FF       buffers area um2 mW    hold FF   hold TT  hold SS  setup TT setup SS
================ ======= ======== ===== ========= ======== ======== ======== ========
S13              0       0        0     +11.92    +21.93   +31.81   +93.08   +15.18
14 ps            4,962   405.59   0.647 +11.92    -        +15.22   -        +16.34
8 ps             6,996   565.43   0.953 +8.53     +9.26    +12.56   +101.01  +16.34
================ ======= ======== ===== ========= ======== ======== ======== ========

Setup at SS gains only 1.2 ps, because the lanes' product stage, which
carries no such buffers, is next (g_lane[13] product_vector_zero[13] at
+16.34 ps). The mv_tvalid path leaves the three worst. The fix in the flow
is either a repair that keeps nothing in hand beyond its margin (a setting
of the router, so a change under tools/) or a removal step after the routed
ECO like this one (1.7 min in the timer here), then a routed ECO of the
nets it joins. Both want a trial: the removal here is judged on the timer
alone.

Scan chains in clock-gate order. Stitching each stripe's registers by gate,
and by place within a gate, leaves one link between gates for each gate
group of a stripe: 2,362 groups, against the 7,577 links between gates now.
If half of those links needed buffers, as half do now, with today's 1.7
buffers a padded link, and the links within a gate kept their 3%, about
2,500 of the 6,431 scan input buffers would stay. The change would save
about 3,900 buffers, 320 um2 and roughly 0.7 mW, most of the power in the
lanes. Chains that keep each gate's registers together across stripes (735
groups) would keep about 1,200. Setup in functional mode does not change
(the links are QN to SI), shift mode runs at 100 MHz, and the stitching
takes seconds. The chains' wire grows by an amount we did not measure, and
the 16 chains must stay within 5% of each other.

Hold cells. The INVBUF library has HB1xp67 to HB4xp67 in each threshold,
barred now by the platform's ``*xp*`` pattern in the Makefile's list.
Chains of one cell, 0.2 fF of wire between cells (``hold_account.py
cells``):

=================== ======== ======== ===== ===== ========= ===== ==========
cell                area um2 input fF FF ps SS ps FF ps/um2 SS/FF leakage nW
=================== ======== ======== ===== ===== ========= ===== ==========
BUFx2_ASAP7_75t_L   0.0729   0.596    10.28 19.46 141.1     1.89  1.34
BUFx4_ASAP7_75t_L   0.1021   0.603    14.50 26.87 142.1     1.85  2.35
HB1xp67_ASAP7_75t_L 0.0583   0.348    11.27 22.04 193.3     1.96  0.50
HB2xp67_ASAP7_75t_L 0.0729   0.541    19.18 37.45 263.1     1.95  0.39
HB3xp67_ASAP7_75t_L 0.0875   0.695    27.82 54.18 318.0     1.95  0.37
HB4xp67_ASAP7_75t_L 0.1021   0.848    37.31 72.19 365.5     1.93  0.36
HB4xp67_ASAP7_75t_R 0.1021   0.802    45.39 98.02 444.8     2.16  0.04
=================== ======== ======== ===== ===== ========= ===== ==========

BUFx4 and BUFx2 are the two LVT buffers of most delay per area that the
repairs may use, which fits a repair that picks by that measure. HB4xp67_L
gives the same delay at FF in 0.39 of BUFx4's area, so the 845 um2 would be
about 330 um2 where chains of 37 ps fit. Each ps of hold at FF costs 1.93 ps
at SS against 1.85 to 1.89, about 2 to 4% more setup on each padded path
(1.5 to 3 ps on the 71.7 ps of the worst path). The internal energy of an
edge in the TT tables (VDD side), over the cell's delay at FF, is 0.004 fJ
a ps for HB4xp67_L against 0.025 fJ (BUFx2) and 0.035 fJ (BUFx4), so the
1.18 mW of internal power would fall to some 0.2 mW. These are Liberty's
figures, not a run. The RVT cells have the most delay per area, but cost
2.16 ps at SS for each ps at FF, which the input port paths cannot pay (the
grade's record, Levers).

Tree and ports. A tree that brings the lanes' capture branches up to their
launch branches would take most of the lane pipeline stages' 355 buffers,
but the late capture is skew that the tree spent on the lanes' setup, and
the lanes' product stage is the next limit at SS. The port paths' padding
comes from the 0 ps minimum input delay of the specification's port
budgets. A hold budget from the SoC (the sender's clock-to-Q and wire)
would remove much of the 1,463 (the typical port path is 6.1 ps short
without its buffers), and setup at SS on those paths would gain what the
buffers take there. That is a change of the specification's port budgets,
for the SoC team.

The largest savings for the least risk are the removal of the padding past
the aim and the scan order. The two overlap on the scan inputs, so their
savings do not add, but together they should leave well under half of the
buffers, and hold cells could then carry what stays.

Commands
~~~~~~~~

In a worktree at 38f4338, with S13's final.def, final.v, final.spef and
cts.def in build/fast/kingklip_roi and the routed repair's parasitics in the
flow's results folder, all copied from S13's build (final DEF hash
58234b2c...), and build/fast/src made by ``make fast-src``:

::

    signoff run signoff/kingklip_roi_compact_fast.toml --only power -j 3 --out build/signoff/hold_power
    make OUTLINE=fast hold-account

The power check took 639 s and the account 7 min 11 s on three threads. The
account's tables are in build/fast/hold_account/groups.txt and the typical
paths' full reports in build/fast/hold_account/typical.rpt.

Not done
~~~~~~~~

- Shift mode was not timed: with scan_en held high the open timer passes
  no clock through the clock gates. Sign-off's hold in shift mode equals the
  functional one (+11.9 ps at FF).
- No layout was built with any fix. The buffers that could go are the
  timer's, with the wire and the driver's load unchanged, and the scan order
  and hold cell figures are estimates.
- The router's padding and its reading of the typical path come from one
  session of the router on the final layout at FF, outside the target, not
  from the stages that put the buffers in.
- The scan order figures come from the final netlist (``hold_account.py
  links``), with stripes taken from the final placement, not from a
  stitching run.
- Compact 1.0's and release 1.0's layouts were not accounted the same way,
  so what grew from 8,450 to 10,174 is not split by group.

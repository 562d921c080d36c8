Compact-fast 1.0.1
==================

Compact-fast 1.0.1 is the 1.6 GHz grade of compact-fast 1.0 with a buffer
beside each scan_in pin, put in before global routing and kept from the
repairs, so that the block's timing models match the block on every port
group. Placement and the clock tree are those of 1.0 (FT8), byte for byte.
The release also brings the grade's own test runs (a unit bench of the
feature store, port traces of the surviving mutants, LANES 4 and 8, four
states, gate-level runs), the routed ECO's parasitics read through the
routed repair's procedure, an account of the hold buffers and the trials
below. The RTL, the bench, the grade's change set and the lock are those
of 1.0.

![Routed layout of compact-fast 1.0.1 (run S14)](compact_fast_1_0_1_final.png)

We ran the trials in build folders of their own with ``make OUTLINE=fast
final`` and the group reports (``make groups-place groups-grt
groups-route``, and ``make hold-groups-grt hold-groups-route`` for hold),
then ``make views views-compare`` and, where a trial could be taken,
sign-off's power and clocks checks alone (``signoff run
signoff/kingklip_roi_compact_fast.toml --only power,clocks``). Setup is at
SS, hold at FF, both in func mode. Placement has ideal clocks, and global
route is read with the tree and the constraints read again. After routing
the open timer reads sign-off's extraction of the final DEF. FT8 is
compact-fast 1.0's layout.

Trials
------

==== ==================================== ====== ====== ====== ======= ==== ====== ====== ====================================
run  change from FT8                      placed grt    routed hold FF SLVT spares power  result
                                                                                   mW
==== ==================================== ====== ====== ====== ======= ==== ====== ====== ====================================
FT8  (compact-fast 1.0)                   +15.09 0.00   +15.18 +11.92  2.3% 1.80%  101.64 models 50 of 52
FT9a scan_in buffers at the stitch, kept; +15.81 -10.09 +7.24  +12.08  2.1% 1.80%  103.35 models 52 of 52; power over the goal
     no input resize
FT9b as FT9a, and every input buffer a    +15.41 +3.82  +13.06 +11.70  3.2% 1.80%  103.45 models 52 of 52; power over the goal
     kept SLVT BUFx6f
FT9c FT9a and a second spare flop in      +12.83 +3.43  +14.89 +11.23  1.9% 2.14%  102.90 models 52 of 52; sign-off fails on
     each group                                                                           power alone
FT9d FT9a and two more NAND2 and NOR2 in  +13.16 +1.77  +6.77  +9.45   2.7% 2.06%  103.72 power over the goal
     each group
FT10 FT9c with the tree's skew bound at   -      -35.37 +7.62  +12.29  3.1% 2.14%  98.51  port register skew 43.6 ps (limit
     40 ps                                                                                31.25)
FT11 FT8 with scan_in buffers put in      +15.09 -5.74  +16.09 +12.88  2.0% 1.80%  101.68 models 52 of 52, clocks pass
     before global routing                                                                (taken)
==== ==================================== ====== ====== ====== ======= ==== ====== ====== ====================================

Spares are the share of the standard cell area. A dash marks a figure not
read. The first FT9b run stopped at the tree: none of the 40 nearest tree
nets clocked motion bank 0's gate 60 ps ahead, so the search now tries
every candidate before it gives up (flow/clock_tree_post.tcl). That change leaves every other layout as it
was. A clean clone of FT9c's settings (commit 74a9f23) was also run through
the whole sign-off: FT9c's final DEF by hash, SIGNOFF FAIL with 28 checks
passed and only the power goal failed (102.9 mW).

Timing models of the scan ports
-------------------------------

In compact-fast 1.0 the models read the scan ports' setup in func mode
1.85 ps (SS) and 2.19 ps (FF) away from the block. We timed the group's
worst path, scan_in[11] to u_motion_acc.stored_high[2], in the compare's
own sessions on the block (routed netlist and SPEF) and on the model, under
the same port conditions (a BUFx2 driving cell, 312.5 ps of input delay at
625 ps).

=============================== ================= ========= ========= =========
term                            block SS          model SS  block FF  model FF
=============================== ================= ========= ========= =========
load on the driving cell (fF)   8.51 wire, 0.53   9.03 pin  as SS     9.03 pin
                                pin
driving cell delay (ps)         24.28             26.69     10.48     12.92
setup from the pin (ps)         127.45            128.02    102.03    102.27
slack (ps)                      415.68            413.82    404.05    401.86
=============================== ================= ========= ========= =========

The pin drove an 84 um wire (8.51 fF, 1.15 kOhm) to hold11154, the first of
five hold buffers, because the repairs had taken out the path's buffer at
the pin and hung the hold buffers from the far end. The model lumps the
wire into the pin's capacitance, and the driving cell then takes 2.42 ps
(SS) and 2.44 ps (FF) longer than into the resistive net, of whose far
capacitance it sees only a part. The arc itself, read at the pin's slew,
is 0.57 and 0.25 ps the other way, which leaves the 1.85 and 2.19 ps. The
other input groups had their first cell within 10.4 um of the pin, and the
sixteen scan_in pins 37 to 90 um away.

The fix is in the layout. Before global routing each scan_in pin gets a
BUFx4f beside it (SCAN_IN_BUFFER, flow/global_route_pre.tcl), and the
buffer and the port's net are dont_touch, so that the repairs work behind
it. The scan group then compares within 0.14 ps (SS) and 0.08 ps (FF), and
the compare gives 52 of 52 figures in every trial that had the buffers. The
model writer did not change, so the views of 1.2, 1.2.1 and compact 1.0
were not rebuilt. FT9a to FT9d put the buffers in at the scan stitch, ahead
of placement, and every one of those layouts came out over the power goal
(next sections). FT11 puts them in after the tree, so its placement and
tree are FT8's (its tree DEF equals FT8's by hash), and its power is
101.68 mW against FT8's 101.64.

Input port buffers
------------------

The grade resizes each input port's buffer to an SLVT BUFx6f at placement
(PORT_INPUT_BUFFER), and the repairs take most of them back: four are left
in FT8's routed layout. We ran the grade without the resize (FT9a, FT9c),
with the buffers kept through every repair (FT9b), and with the resize as
in 1.0 (FT8, FT11). Worst setup at SS and hold at FF of each input group
(ps):

======= ========= ======= ======= ======= ======= ======= =======
check   stage     group   FT8     FT9a    FT9b    FT9c    FT11
======= ========= ======= ======= ======= ======= ======= =======
setup   grt       mv\_    +16.6   -10.1   +5.7    +7.2    +16.4
setup   grt       det\_   +18.2   -1.0    +4.7    +13.6   +18.4
setup   grt       feat\_  +17.3   -2.0    +6.8    +9.0    +17.3
setup   routed    mv\_    +15.2   +7.2    +15.3   +14.9   +16.1
setup   routed    det\_   +16.6   +11.0   +15.3   +15.6   +20.7
setup   routed    feat\_  +15.7   +7.9    +13.1   +18.4   +22.2
hold    grt       mv\_    +15.0   +14.7   +8.5    +22.0   +17.4
hold    routed    mv\_    +24.8   +15.0   +127.6  +26.6   +25.7
hold    routed    cfg\_   +20.5   +21.9   +265.9  +20.2   +21.8
======= ========= ======= ======= ======= ======= ======= =======

Without the resize the mv\_, det\_ and feat\_ groups came out 5 to 27 ps
worse at global route in both trials, and FT9a's mv\_ intake fell to
+7.2 ps after routing. Both trials also had the scan_in buffers at the
stitch, which moved the placement as well, so each is one draw. The resize
acts at placement, before the repairs take the buffers back, and that is
where the difference shows, so the setting stays as in 1.0 and its comment
now says what it does (flow/port_buffers.tcl). Keeping the buffers through
every repair (FT9b) gave nothing more at SS, its input paths came out with
128 to 266 ps of hold slack at FF (the cause was not traced), and its
power was over the goal.

Power and the clock tree
------------------------

Every trial that changed the placement came out 1.3 to 2.1 mW over FT8, and
three of them over the 102.8 mW goal. Sign-off's per-instance power shows
that the clock tree's buffers carry it:

=============== ============ ============ ============
group           FT8          FT9a         FT9c
=============== ============ ============ ============
clock buffers   1,571 17.19  2,005 19.30  1,769 18.20
hold buffers    10,174 1.50  8,395 1.09   9,297 1.72
repair buffers  5,366 3.44   5,175 3.29   5,118 3.72
logic           21.32        21.41        21.03
registers       16.90        16.96        16.97
=============== ============ ============ ============

(count and mW of standard cells, grouped by instance name). The tree
builder made 1,538 to 1,969 buffers for the same 11,695 sinks. The extra
cells are buffers with one to five loads: leaf buffers (435 in FT8, 625 in
FT9a) and buffers that drive another buffer and at most five registers or
gates (301 and 489). They pad the early branches so that every sink stands
within the 30 ps bound, where the tree builder reports that about 55 ps
would leave it room (CTS-0911). The bound is
there for the port registers, which sign-off holds to 5% of the period
(31.25 ps). FT10 bounds the tree at 40 ps: 1,483 buffers and 98.51 mW, but
233 of the 646 port registers stand over 31.25 ps from their mean at SS
(43.6 ps), so it cannot be taken. A tree that balances the port registers
alone would need a bound that the tree builder does not have. FT11 keeps
FT8's tree, which is why its buffers go in after it.

Spare cells
-----------

The three earlier attempts all changed the grid's pitch (27, 24, 22 um). We
tried more cells in each group on the 24 um grid: a second scan flop (FT9c,
2.14%, +14.89 ps setup, +11.23 ps hold) and two more NAND2 and NOR2 (FT9d,
2.06%, +6.77 ps, +9.45 ps). Both meet the setup and hold bars, and the mv\_
intake kept +14.9 ps in FT9c, but both moved the placement enough to make
the tree larger, and their power came out at 102.90 and 103.72 mW, over the
goal. The release keeps 93 groups and 1.80% (G10).

Hold buffers
------------

This account is of compact-fast 1.0's layout as released (S13). S14's
layout shares its placement and tree, and its own figures follow at the end
of the section.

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

S14's layout
~~~~~~~~~~~~

The same account of S14's layout (``make OUTLINE=fast hold-account
HOLD_LAYOUT=... HOLD_POWER_DIR=...`` on S14's final files and sign-off's
power table of S14) gives 10,279 hold buffers, 863.7 um2 and 1.594 mW. The
groups keep their order and their size within 2%: other scan inputs 4,030,
lane scan inputs 2,571 (1.048 mW), input ports 1,470, u_roi_sampler 751,
u_feature_store 498, u_cfg_regs 349, lane pipeline stages 323, output ports
108. 3,370 date from the tree stage, 5,660 from global and detailed routing
and 1,249 from the routed ECO. The timer finds that 5,118 buffers
could go keeping 14 ps at FF and 7,174 keeping 8 ps (worst hold +8.46 ps at
FF, setup +19.36 ps at SS without them), and 3,822 of the 7,577 scan links
between clock gates carry hold buffers, against 132 of the 4,010 within a
gate.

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

Tests of the grade
------------------

Every target below runs in ``make fast-check``, so CI runs them on each
landing. The figures are those of CI on a clean clone of 0dc13e4, on S14's
layout and netlist (final DEF 6dfff17e...).

======================================== ================================================ ================
target                                   what it runs                                     result
======================================== ================================================ ================
``make fast-feature-store``              the feature store's unit bench                   PASS, 11 maps,
                                         (fast/feature_store_tb.sv), passes from the      9 passes, 10,998
                                         edge that counts a map (feat_tlast + 2)          reads checked
``make fast-feature-store-faults``       the bench on the four faulty copies: last write  each copy fails
                                         1 and 2 edges late, map end 1 and 2 edges early
``make fast-bench-fault``                the grade's runs with the displacement read      12 of 12 pass on
                                         monitor, on the RTL and on a copy with           the RTL, 12 of 12
                                         propagate_request's reset inverted (mutant 104)  fail on the copy
``make fast-port-traces``                every output port on every clk_core edge of the  equal in 12 of 12
                                         twelve runs, for the copies of mutants 9, 94,    runs for each;
                                         97 and 104 against the original                  control differs
                                                                                          in 10 of 12
``make fast-read-clocks``                the feature clock monitor on the grade's RTL     PASS; 9 and 97
                                         and on the copies of mutants 9 and 97            fail in 11 of 11
``make fast-lanes``                      the twelve runs at LANES 4 and 8                 24 of 24,
                                                                                          1,568 and 784
                                                                                          cycles a track
``make fast-four-state``                 the twelve runs in the four-state simulator      12 of 12
``make fast-gatesim``                    the twelve runs on the routed netlist with the   12 of 12 in 88 s
                                         kit's cell models, no timing, scan_en held low
``make fast-gatesim-fault``              the workload on a copy of the netlist with       fails at cycle
                                         u_roi_out.roi_tdata[0]'s D tied low              20,859 (PASS)
======================================== ================================================ ================

The unit bench starts a pass on each of the five edges from feat_tlast + 2,
and reads from the second edge after the start, the first edge after the
map's last write. The copies fail with:

- last write 1 edge late: bank 3 index 509 captured at feat_tlast + 4 gave
  the previous map's word;
- last write 2 edges late: the same position at feat_tlast + 5 (pass 4) and
  + 4 (pass 5);
- map end 1 edge early: map 1 counted at feat_tlast + 1, expected + 2;
- map end 2 edges early: map 1 counted at feat_tlast + 0.

The late-write copies are caught because the bench reads 52 edges earlier
than the sampler, whose first read comes 54 edges after the pass start; in
pass 7, which read 53 edges after its start in this run, they pass.
Sign-off's mutant run leaves 9 (first set) and 94, 97, 104 (control set)
alive, as in 1.0: its design check refuses a bench that binds into a unit
and its mutant runs simulate the flattened design, so the monitors above
cannot count there (review row G11). The gate-level runs are zero-delay and
show function only.

Release run S14
---------------

``make signoff-compact-fast FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of 0dc13e4 beside the locked files, with an empty HOME, built
the grade from synthesis to GDS, ran the routed checks, the scan shift, the
views and the whole sign-off under signoff/kingklip_roi_compact_fast.toml,
then the flow against sign-off and the model compare, and exited 0 in
55 min 5 s. The final DEF is FT11's by hash (6dfff17e...). From its log:

::

    figures: ... power_mw=101.68 period_ns=0.625 setup_slack_ns=0.016093 hold_slack_ns=0.012881 ...
    SIGNOFF PASS kingklip_roi_compact_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    flow against sign-off: PASS, 9 figures within 1.0 ps
    COMPARE MODELS PASS 52 figures within 1 ps or 1%

The worst paths of each corner and mode:

===================== ========= =================================================================
check                 slack ps  path
===================== ========= =================================================================
setup, func, SS       +16.09    mv_tdata[7] to u_motion_acc.s0_vectors[7]
setup, func, TT       +98.82    mv_tvalid to u_motion_acc.s0_vectors[61]
setup, func, FF       +139.71   mv_tvalid to u_motion_acc.s0_vectors[59]
hold, func, FF        +12.88    g_lane[13] product_vector_zero[6] to product_vector_one[7]/SI
hold, func, SS        +26.96    the same
hold, func, TT        +18.91    the same
setup, shift, SS      +582.58   rst_n to u_reset_sync.first_stage (the 625 ps bound)
hold, shift, FF       +12.88    as in func mode
===================== ========= =================================================================

Other figures: 64,634 placed cells; utilization 63.8%; SLVT 1.95% of the
standard cells; spares 93 groups, 1,581 cells, 1.8%, largest reach
23.4 um; 16 chains of 736 to 737 flops, all shifting; 3,952 slice registers
in place; SRAMs 60.4 to 78.1 ps ahead at FF after the tree and 58.4 to
79.0 ps after routing, each inside its window (inputs at least 28.0 ps and
read paths at least 199.0 ps of setup at SS, routed); port registers
26.2 ps from the mean clock arrival at SS (limit 31.25); clock slew 48.0 ps
at TT; static drop 2.51% (17.6 mV) on VDD and 2.44% on VSS; 0 router
violations; DRC no judged rule broken (115,846 unjudged markers); coverage
99.83% of lines and 99.43% of branches; mutants 96.7% and 85%; bench 392
cycles a track; gate-level simulation, LVS, equivalence, crossings and
structure pass. The power by group (``make power-report``) is 1.0's but
for the hold buffers, 10,279 cells and 1.594 mW against 10,174 and 1.495 mW,
and the clock tree is 17.217 mW in both.

Release run
~~~~~~~~~~~

``signoff run signoff/kingklip_roi_compact_fast.toml --release -j 8`` in the
same clean clone, on S14's layout and report (37 min 1 s):

::

    SIGNOFF PASS kingklip_roi_compact_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 16 of 16 figures with S14's rows in
runs/signoff.csv, and the lock check passed its two items.

Compact-fast 1.0 against 1.0.1
------------------------------

============================== ========================= =========================
figure                         1.0 (S13)                 1.0.1 (S14)
============================== ========================= =========================
setup at SS, TT, FF            +15.18, +93.08, +135.58   +16.09, +98.82, +139.71
hold at FF, SS, TT             +11.92, +31.81, +21.93    +12.88, +26.96, +18.91
shift setup at SS, hold at FF  +582.17, +11.92           +582.58, +12.88
power on the workload          101.64 mW                 101.68 mW
static drop on VDD             2.43%                     2.51%
port register skew at SS       25.3 ps                   26.2 ps
clock slew at TT               48.0 ps                   48.0 ps
SRAM advance at FF, routed     58.3 to 79.5 ps           58.4 to 79.0 ps
SLVT share                     2.33%                     1.95%
hold buffers                   10,174, 1.495 mW          10,279, 1.594 mW
spares                         93 groups, 1.8%           93 groups, 1.8%
placed cells                   64,642                    64,634
timing models                  50 of 52                  52 of 52
scan_in pin capacitance, SS    9.0 to 9.4 fF             1.1 to 1.2 fF
final DEF                      58234b2c...               6dfff17e...
============================== ========================= =========================

Not done or not met
-------------------

- Spares stay at 1.8% of the cell area (G10). More cells in each group met
  the setup and hold bars but put power over the goal.
- The tree's size follows the placement (G13). A bound of 40 ps on the
  tree would save 4.4 mW but breaks the port register skew, and the tree
  builder has no bound for a group of registers.
- Sign-off's mutant run still leaves 9 (first set, 29 of 30) and 94, 97 and
  104 (control set, 17 of 20). The project's targets show that none is seen
  at the ports, and catch 9, 97 and 104 with monitors that sign-off cannot
  count (G11).
- FT9b's 128 to 266 ps of hold slack on the input paths was not traced
  (G15). The motion gates' branches still start on far tree nets, as in 1.0
  (G8).
- No layout was built with a fix from the hold buffer account.
- The views of 1.2, 1.2.1 and compact 1.0 were not rebuilt, since the
  model writer did not change. Their final DEFs were rebuilt after the
  script changes and are byte for byte those of their releases.
- The gate-level runs are zero-delay, the SRAM views typical only, and the
  shift-mode hold is not compared between flow and sign-off, as for the
  other products.

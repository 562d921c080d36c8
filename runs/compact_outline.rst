Compact derivative: outline trials and compact 1.0
==================================================

The compact derivative puts release 1.2.1's function (the patched copy of
the RTL, LANES 16, ID version 2) on a 340.902 x 230.31 um die, 1.48:1,
sized at the specification's 62% utilization from the cell areas of 1.2.1's
placed and routed databases (doc/specification.rst, Compact derivative). We
judged each arrangement at placement and global route and routed it only
with no overflow left after the router's rounds of repair and placed setup
near the target. Runs CT1 to CT10 were made with `make final OUTLINE=compact`
at 8 threads in the working tree, each about 8 to 10 minutes from floorplan
to the timed routed layout. S11 is the whole sign-off of CT8 (6150cb6) in a
clean clone, which failed the static IR drop alone. CT9 and CT10 mended the
power grid, and S12 is the whole sign-off of CT10, the committed flow
(d0c5176).

![Placement of CT10, density over the macros](compact_place.png)

Trials
------

Setup is at SS and hold at FF in func mode, on extracted wires after
routing, as the flow times them. Overflow is the global router's total at
the end of its repair rounds, in gcell edges. Utilization is the project's
own (scripts/floorplan_check.py) on the routed DEF.

====== ================================================= ============ ========= ======== ========= ======== =======================================
run    change                                            placed setup grt setup overflow  routed    hold FF  result
====== ================================================= ============ ========= ======== ========= ======== =======================================
CT1    first outline, spares on a 30 um grid             +16.26 (a)   -24.59    37       +4.12     +8.87    setup 0.9 ps under the margin; one spare group 28 um from its place
CT2    no group on a row piece under 10 um, route ECO    not read     not read  not read -24.19    +10.16   motion bank 1 gate enable, 220 ps of SRAM advance at SS
CT3    a tree net up to 30 ps short taken for a gate     not read     not read  not read -42.58    not read north bank 3 gate enable; lane 2 with 97 ps of skew
CT4    north pairs flipped, CT3's change undone          +13.38       +5.84     64       +9.80     +9.11    track table's SRAM advance 42.6 ps after routing
CT5    tree aims at 60 ps of SRAM advance                +13.38       +1.36     62       +5.31     +8.62    a hold buffer 110 um from a spare group
CT6    row pieces under 8 um only, ECO aims at 12 ps     +15.01       +5.61     36       +8.71     +10.13   a repair buffer in a pair gap, 44 um from a group
CT7    rows in the 6 um gaps between macros removed      +14.38       +8.67     249      +16.85    +9.52    all checks pass; 76 spare groups, 1.6%
CT8    spares on a 27 um grid                            +15.70       +13.81    254      +13.71    +9.83    all checks pass; S11 failed the IR drop (5.47%)
CT9    M5 and M9 straps halved                           not read     not read  not read +10.16    +8.93    IR drop 3.72% on VDD, 3.84% on VSS
CT10   M8 halved, a strap pair in every channel          +16.92       -6.67     282      +12.08    +9.90    all checks pass; IR drop 2.15% and 1.96% (taken)
====== ================================================= ============ ========= ======== ========= ======== =======================================

(a) at the first placement, with spares on a 38 um grid, which left cells
34 um from a group.

Every overflow above was cleared by detailed routing with no violation left
(scripts/router_drc_check.py). The global router's overflow sits at the tops
of the two south pair channels, where they meet the lane band: in CT8, 116
of its 189 reported edges lie at x 200 to 220 um and 70 at x 280 to 300 um,
between y 60 and 100 um, 159 of the 254 tracks on M6. The 4:1 block ends its
global route with 20.

- CT1. Placed setup was +16.3 ps, against -6.7 ps for 1.2's layout at the
  same stage. After the clock tree the worst paths were the SRAM clock gate
  enables (-48.5 ps, as 1.2's -47.4 ps there), which the repair after the
  tree and after routing took to +4.12 ps. The last worst path is a port
  path, feat_tvalid into u_feature_store.high_half[29], that had taken
  four hold buffers and a capture clock 51 ps early, 0.9 ps under the
  margin. A spare group planned on a 2 um row piece between two bank pairs
  was spread up to 28 um by legalization (review row C9).
- CT2. The fix for the spare group moved placement and the tree. Motion
  banks 0 and 1, whose clock pins are at the top of the column next to
  the clk_core root, found no tree net between 24 and 130 ps ahead at FF,
  and their gates hung at 130 and 140 ps (220 ps at SS). Their enables,
  from u_box_prop.read_valid under the column, then arrived 24.2 ps late
  (C8). The routed ECO stage's repair was taken back, because its timer
  ended worse than it began.
- CT3. Taking a net up to 30 ps short hung the two gates on
  clknet_3_1_0_clk_core 200 um away. The net's buffer then took 92.6 ps,
  and a lane fed from that branch had 97 ps of skew (-24.8 ps into
  g_lane[2].u_lane.product_vector_zero[9]). The worst path became the gate
  enable of north bank 3, from u_feature_store.write_bank[0], at -42.6 ps:
  upright, a bank's clock, enable and address pins sit at its top edge, so
  the north banks' gates stood at the north edge (C7).
- CT4. With the north pairs flipped about the x axis every bank's control
  pins face the lane band. Setup was +9.8 ps, but routing took 9.6 ps off
  the track table's SRAM clock advance at FF (52.2 ps after the tree, 42.6
  ps routed, against 45) (C10).
- CT5. With the tree aiming at 60 ps, every SRAM stood 58.9 to 94.6 ps
  ahead after routing. A hold buffer in the north channel of bank 3 was
  110 um from the nearest group, because the 9.9 um row pieces of the north
  channels had lost their groups to the 10 um bar.
- CT6. At an 8 um bar the channels keep their groups, but a repair buffer
  placed in the 2 um of rows between two bank pairs was 44 um from any
  group.
- CT7. The row pieces under 3 um are removed with their taps after the tap
  stage (flow/narrow_rows.tcl), so no cell can stand in a 6 um gap between
  macros (1,618 rows). Every check passed, but the grid kept only 76
  groups, 1.6% of the cell area.
- CT8. A 27 um grid gives 83 groups. Every project check passed, and its
  whole sign-off S11 passed every check but the static IR drop: 5.47% on
  VDD (38.3 mV at clkbuf_3_1__f_clk_core, 206.4, 89.1 um) and 4.88% on VSS,
  against 3%. The drop is local. Binned over 20 um squares, it reaches 31 to
  38 mV only at the tops of the two south pair channels, under the lane
  band, where the feature store's gated clock buffers and read registers
  stand, and at most 18 mV anywhere else. The plan had expected 2.4 to
  2.9% from the higher power density, and asked for the strap pitch to be
  taken again from a placed power run, which we had not done (C13).
- CT9. With the M5 straps that feed the rails at 2.7 um and the M9 straps
  at 21.6 um (16 supply pin shapes a net instead of 8), sign-off's power
  and ir checks alone gave 3.72% on VDD and 3.84% on VSS, at the same
  channel tops.
- CT10. With the M8 straps at 5.4 um as well (1 um wide, so that the layer
  stays about half metal) and a strap pair in every channel up to 16 um,
  the drop is 2.15% on VDD (15.1 mV) and 1.96% on VSS. Setup and hold are
  met with margin, and every check passed. Motion bank 0's gate again
  hung near the root (151 ps ahead at FF), which the ECO stage's repair
  absorbed (C8). Taken.

Placement and global route of CT8 and CT10
------------------------------------------

Figures are from `make paths-place`, `make paths-grt` and `make unit-area`
with OUTLINE=compact on the runs' databases. CT10 differs from CT8 in the
power grid alone, which moved placement and the tree.

==================================================== ========= ========= ========= =========
path group, worst setup at SS (ps)                   CT8 place CT8 grt   CT10 place CT10 grt
==================================================== ========= ========= ========= =========
feature read to lane inputs (E1 to E2)               +160.16   +105.64   +143.86   +99.38
feature writes to banks 2 and 3 (macros and gates)   +105.97   +20.54    +115.06   +8.12
box propagator to the motion banks (macros, gates)   +143.72   +25.17    +138.23   +5.63
box propagator to the track table                    +153.67   +77.39    +153.65   +52.51
collector to the output buffer                       +253.86   +178.94   +286.98   +212.11
lanes to the collector                               +115.80   +93.04    +98.67    +81.35
whole design                                         +15.70    +13.81    +16.92    -6.67
==================================================== ========= ========= ========= =========

Placement has ideal clocks. Global route has the tree's arrivals, so a
path into an SRAM or its clock gate loses the SRAM clock's advance there.
CT10's -6.67 ps at global route (two endpoints, -14.4 ps in all) was
repaired after detailed routing. The E1 to E2 transport keeps about 100 ps
in hand at both stages, as the plan expected of its 120 um runs. The
paths to the motion banks' gates are the closest, because motion bank 0's
gate hung 151 ps ahead at FF in CT10 (C8).

- Utilization 61.8% placed and 63.0% routed in CT10 (cells with taps
  9,681 um2 and macros 38,852 um2 over the 76,978 um2 core).
- Lane regions are 10.42 x 45.09 um. Their logic fills 47.3 to 48.4% of
  each at global placement (the slice script's report), and 243.7 um2 a
  lane, 51.8% of a region, in CT10's routed layout (make unit-area), under
  the plan's 60%.
- Global route ended with 282 tracks of overflow in CT10 (197 on M6), at
  the same channel tops as in CT8 (78 of 174 reported edges at x 280 to
  300 um, 65 at x 200 to 220 um), all cleared by detailed routing.
- The die is 340.902 x 230.31 um, 78,513 um2, 2,187 um2 under the
  specification's 80,700 um2.

Final layout (CT10)
-------------------

![Routed layout of CT10](compact_final.png)

Every check of `make route-checks OUTLINE=compact` passed on CT10: the
router's report with no violation, the SRAM clock advance at FF (64.1 to
162.1 ps after the tree, 65.1 to 151.3 ps after routing), 3,952 slice
registers in place and fixed, 16 chains of 719 to 720 flops, SLVT 0%, 83
spare groups (1,411 cells, 1.7% of the cell area) with every cell within
23.3 um of one, and the floorplan check with only the outline open
(1.480:1 against 4:1, the row floorplan_check.compact.outline). The views
rebuilt from it agree with the block in 52 of 52 figures (make
views-compare). Its final DEF's sha256 is c3483452...b0b4314
(runs/README.rst).

Worst paths of the flow's routed report, by corner and mode (open timer,
sign-off's extraction):

========== ========= ================================================ ========= ================================================
corner     mode      worst setup                                      hold      worst hold endpoint
========== ========= ================================================ ========= ================================================
SS         func      +12.08 g_lane[7].u_lane.corner_sum[16]/D         +25.78    u_box_prop.column[2][6]/SI
SS         shift     +630.38 u_reset_sync.first_stage/D               +48.23    u_scheduler.since_request[3]/SI
TT         func      +115.66 u_scheduler.interval_core[11]/SI         +18.96    g_lane[3].u_lane.corner_sum[7]/SI
TT         shift     +647.11 u_reset_sync.first_stage/D               +30.20    u_roi_out.roi_tdata[46]/SI
FF         func      +167.59 u_scheduler.interval_core[11]/SI         +9.90     g_lane[0].u_lane.input_weights[1]/SI
FF         shift     +656.63 u_reset_sync.first_stage/D               +16.23    u_roi_out.roi_tdata[58]/SI
========== ========= ================================================ ========= ================================================

Sign-off
--------

S11 ran `make signoff-compact SIGNOFF_FLAGS=--record` in a clean clone of
6150cb6 beside the locked files, with an empty HOME, in 47 minutes 9
seconds from an empty build folder. Its final DEF was CT8's byte for byte.

::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.4667 % (at most 3), 38.3 mV at clkbuf_3_1__f_clk_core (206.388, 89.1)
          fail drop/VSS: 4.8824 % (at most 3), 34.2 mV at clkbuf_3_1__f_clk_core (206.388, 89.37)
  PASS  drc          3 of 3 items passed
          note: 71316 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_track_cycles=392 synth_cells=42659 die_area_um2=78513 core_area_um2=76978 cell_area_um2=9245.7
    power_mw=91.584 setup_slack_ns=0.013707 hold_slack_ns=0.009834
  SIGNOFF FAIL kingklip_roi_compact (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, levels, faults, record

S12 is the release run of compact 1.0. In a clean clone of d0c5176 beside
the locked files, with an empty HOME, `make OUTLINE=compact eco-src
eco-synth final route-checks scan-shift views views-compare` built the
layout, its checks and views in 10 minutes 30 seconds (final DEF CT10's
byte for byte), and `make signoff-compact SIGNOFF_FLAGS=--record` then ran
the whole sign-off and the flow's correlation in 42 minutes 51 seconds.

::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 16 pin shapes on M9
  PASS  drc          3 of 3 items passed
          note: 118632 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_track_cycles=392 synth_cells=42659 die_area_um2=78513 core_area_um2=76978 cell_area_um2=9396.6
    power_mw=91.871 setup_slack_ns=0.012078 hold_slack_ns=0.009902
  SIGNOFF PASS kingklip_roi_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
  flow against sign-off: PASS, 9 figures within 1.0 ps

The IR drop in S12 is 2.15% on VDD and 1.96% on VSS, as in CT10's partial
run. The three mutants that survive are those of 1.2.1 (review row E14).
The lock check counts two items, not three, because sign-off counts its
limits item only for a configuration named like a locked limits file, and
a name that the 4:1 rows cannot cover can be neither kingklip_roi nor one of
its variants (C12). The configuration includes the locked limits all the
same. The verdict is sign-off's on the derivative's own configuration. The
derivative's aspect is 1.48:1, not the specification's 4:1, so compact 1.0
is not signed off against the specification's outline.

Release runs
------------

`signoff run --release` allows no open item.

- Release 1.2.1, in a clean clone of 6150cb6 (1.2.1's layout and
  configuration as in e82ec71, both final DEFs S10's by hash), 44 minutes
  17 seconds: SIGNOFF FAIL, 30 checks passed, goals 6 of 7 with only
  die_area_um2 failing, the item that signoff/pending carries as open, and
  record 16 of 16 against S10's figures.
- Compact 1.0, on S12's layout in the same clean clone: 41 minutes 42 seconds: SIGNOFF PASS,
  30 checks passed, record 16 of 16 against S12's figures.

1.2.1 against compact 1.0
-------------------------

====================================== ====================== ======================
figure                                 1.2.1 (S10)            compact 1.0 (S12)
====================================== ====================== ======================
die (um)                               685.8 x 171.45         340.902 x 230.31
die area (um2, goal at most 80,700)    117,580 (open)         78,513
aspect (specification 4:1)             4:1                    1.48:1 (open by design)
utilization (62%)                      42.1%                  63.0%
standard cells (sign-off's area, um2)  9,209.7                9,396.6
wire length (um)                       676,740                613,939
setup at SS (at least +5 ps)           +8.65                  +12.08
hold at FF (at least +8 ps)            +8.84                  +9.90
hold at SS and TT                      +16.72, +13.20         +25.78, +18.96
shift setup at SS                      +633.19                +630.38
power on the workload (mW, at most 98) 87.90                  91.87
IR drop VDD, VSS (at most 3%)          1.61%, 1.51%           2.15%, 1.96%
SRAM advance at FF, routed (45 ps)     52.8 to 90.9           65.1 to 151.3
port register skew (33.9 ps)           30.4                   20.9
clock slew at TT (60 ps)               53.3                   46.6
spare groups                           94, 2.06%              83, 1.7%
scan chains                            16 of 718 to 719       16 of 719 to 720
DRC markers in unjudged classes        88,112                 118,632
sign-off verdict                       OPEN (die area)        PASS
====================================== ====================== ======================

Not checked: the derivative's margins rest on one draw of the tree (C8),
its SRAM timing views are typical only, the scan shift simulation is zero
delay, and the deck ran on 168 of 840 windows.


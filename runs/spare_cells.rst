Spare cells and release 1.2
===========================

Release 1.1 had no spare cells, so any functional change after its base
layers were fixed would have needed a new layout. Release 1.2 adds 94
groups of spare cells after global placement, as the specification (Spare
cells) plans them, with the RTL, the bench and every target of 1.1 kept.
This record gives the plan's figures, the flow runs SP1 to SP6 that chose
how the spares enter the layout, the spare check's output, and the whole
run S9 of release 1.2.

.. image:: spare_cells.png

The picture is the final layout of S9 (``make spares-picture``): macros in
violet, logic cells in grey, lane regions outlined, and each spare group as
a red box 2 um beyond its cells.

Plan
----

=========================== =========================================
Figure                      Value
=========================== =========================================
groups                      94: 16 in the lane regions, 78 on the grid
grid                        18 x 5 points, 37.95 x 33.75 um apart
cells in a group            17 (15 spares and two ties), 1.983 um2
cells in all                1,598, 186.4 um2, 2.06% of 1.1's 9,041 um2
flops                       94 SDFHx1 (LVT): 5 on clk_cfg, 89 on clk_core
threshold voltage           LVT only, SLVT share 0%
largest cell-to-group reach 26.6 um (bar 30 um)
=========================== =========================================

Runs
----

Each SP run is the flow from synthesis to the routed report with the
committed RTL, timed by the open timer on the open extraction (setup at
SS, hold at FF, func mode).

- SP1 created the spares after global placement with their flops on the
  clock root. Setup at SS missed by 10.17 ps, all on one motion bank. Its
  SRAM gate had climbed from a net 45.5 ps ahead of the launching
  registers at FF to one 124 ps ahead, and 165 ps after repair, so the
  bank's address and gate enable lost that time:

  ::

     u_motion_acc.g_bank\[0\].u_sram.u_macro  on clknet_5_0_0_clk_core  237.2 um  early by   45.5 ps
     u_motion_acc.g_bank\[0\].u_sram.u_macro  on clknet_2_0_0_clk_core  219.7 um  early by  124.4 ps
     u_motion_acc.g_bank[0].u_sram.u_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)  755.62  765.79  -10.17 (VIOLATED)

- SP2 added the cap on the climb (R36): a climb that passes the 50 ps
  target by more than 60 ps takes the visited net within 20 ps short of it
  and clocks the launching registers later. Setup +8.66 ps, hold +8.84 ps,
  every SRAM 52.8 to 90.9 ps ahead at FF, and sign-off's checks of the
  layout that were run (size, equivalence, structure, crossings,
  placement, grid, routing, electrical, slack, clocks, constraints,
  exceptions, gate-level simulation) all passed.
- SP3 took the spare flops off the clock while the tree was built and hung
  each on its nearest leaf afterwards, so that the tree would be built for
  the design's registers alone. Sign-off's clocks check failed (R37):

  ::

     fail port_skew/func/SS/clk_core: 0.039516 ns (at most 0.0339), u_motion_acc.s0_address[2]$_DFFE_PP_/CLK at 0.5077, mean 0.4682; 18 of 646 port registers over
     fail slew/func/TT: 69.108 ps (at most 60), spare_r0c17_14/CLK; 8 of 11599 pins over

- SP4 added the spares after detailed placement, so that legalizing them
  moved the design's cells by 1.9 um at most, with the flops hung as in
  SP3. Setup +5.37 ps, and port skew failed again (35.4 ps).
- SP5 added them after detailed placement with the flops on the clock
  root. Setup +4.21 ps, below the release's +5 ps margin.
- SP6 ran the committed flow (SP2's scheme) again, and its final DEF is
  byte for byte SP2's.

=== ================= ========= ========= ======== ====== ============== =========================
Run When added        Flops     Setup SS  Hold FF  Power  Tree latency   Outcome
=== ================= ========= ========= ======== ====== ============== =========================
1.1 no spares         -         +10.42    +9.75    87.8   443 to 467 ps  release 1.1 (S8)
SP1 global placement  tree      -10.17    +8.63    -      480 to 510 ps  SRAM clocked 165 ps early
SP2 global placement  tree      +8.66     +8.84    87.9   480 to 510 ps  taken
SP3 global placement  hung late +9.35     +9.11    88.2   498 to 531 ps  clocks check fails
SP4 detailed place.   hung late +5.37     +9.60    87.9   512 to 542 ps  port skew fails
SP5 detailed place.   tree      +4.21     +9.83    -      423 to 452 ps  under the +5 ps margin
=== ================= ========= ========= ======== ====== ============== =========================

Setup in ps, power in mW on the workload (sign-off's power check alone),
tree latency at SS from the tree builder's report. The worst setup paths
of SP2, SP3 and SP5 are of one class: a port into a register that the
tree clocks 41 to 68 ps before the mean arrival, whose hold buffers at FF
cost setup at SS. SP4's worst path also starts at a port (scan_in[15]
into the first flop of chain 15), and its clock offset was not read. In
SP5:

::

   Startpoint: scan_in[2] (input port clocked by clk_core)
   Endpoint: u_motion_acc.stored_low[37]$_DFFE_PP_
                           442.01  442.01   clock network delay (propagated)
   ...
                           376.42 1054.42   clock network delay (propagated)
                                     4.21   slack (MET)

Which registers the tree clocks early changes with any change of the
placement, so setup at SS moved by 6 ps between these layouts (R38).
SP2's scheme is the only one that met every target, and release 1.2 takes
it. Its setup margin is 1.8 ps below 1.1's and its hold margin at FF 0.9
ps below, for the same reason: in SP2 an mv\_ input register,
u_motion_acc.s0_vectors[14], is clocked 41 ps before the mean at SS, and
FF hold repair put ten buffers into its input path, which leave it +8.66
ps at SS.

Spare check
-----------

``make spares-check`` on the final layout of SP6 (and of S9, the same DEF):

::

   94 groups planned (16 in lane regions, 78 on the grid), 94 found
   scan chains traced: 16
   largest reach 26.6 um at _073228_ (limit 30)
     g_lane                 20.2 um  g_lane[11].u_lane.input_features[0]$_DFFE_PP_
     u_box_prop             24.5 um  u_box_prop.greater_x[10]$_DFFE_PP_
     u_cfg_regs             23.1 um  u_cfg_regs.awready$_SDFF_PP0_
     u_feature_store        25.2 um  u_feature_store.read_data[425]$_DFFE_PP_
     u_motion_acc           18.3 um  u_motion_acc.write_low[32]$_DFF_P_
     u_reset_sync           22.6 um  u_reset_sync.first_stage$_DFF_P_
     u_roi_out              24.7 um  u_roi_out.staging_data[254]$_DFFE_PP_
     u_roi_sampler          25.1 um  u_roi_sampler.track_header[82]$_DFFE_PP_
     u_scheduler            17.6 um  u_scheduler.error_events[2]$_SDFF_PP0_
     u_track_table          21.1 um  u_track_table.beat_data[21]$_DFFE_PP_
     other                  26.6 um  _073228_
   PASS 94 spare groups, 1598 cells, largest reach 26.6 um

The farthest cell, _073228_, is an AO32 at (266.4, 25.4) um in the channel
between the first bank pair's halves, between the groups at its foot and
halfway up. By type:

========== ===== ==========
Cell (LVT) Cells Area (um2)
========== ===== ==========
AND2x2       188     16.446
OR2x2        188     16.446
INVx2        188     10.964
AO21x2        94      9.594
OA21x2        94      9.594
AO22x2        94     13.705
BUFx4         94      9.594
NAND2x2       94     13.705
NOR2x2        94     13.705
XOR2x2        94     15.076
XNOR2x2       94     15.076
SDFHx1        94     34.263
TIEHIx1       94      4.112
TIELOx1       94      4.112
total      1,598    186.391
========== ===== ==========

The check's tests show it failing on a removed spare, a spare input
driven by logic, a lane region without its group, a loaded spare output, a
spare flop in a chain, a group 15 um from its place, a flop on the other
clock, a tie net that reaches logic and a cell out of reach.

Release 1.2
-----------

S9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 352a826
beside the locked files, with an empty HOME.

S9 took 50 minutes 49 seconds and ended SIGNOFF OPEN: 28 checks passed,
the lock check among them (3 of 3, which S8 could not run), and the only
open item is the die-area goal, as in 1.1. Its final DEF is byte for byte
SP2's and SP6's.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 235 s
   PASS  clocks       16 of 16 items passed, 701 s
   PASS  constrained  19 of 19 items passed, 701 s
   PASS  power        4 of 4 items passed, 1035 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN kingklip_roi (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   PASS 94 spare groups, 1598 cells, largest reach 26.6 um
   16 chains, 11502 scan flops, lengths 718 to 719, spread 0.14%, 94 spare flops off the chains
   flow against sign-off: PASS, 9 figures within 1.0 ps

No spare shows up in sign-off as an unconstrained endpoint, a floating
input or an unclocked register: constrained, structure, clocks and
electrical pass, and the final netlist is proved equal to the synthesized
one and to the RTL with the spares in it.

==================================== ================ =============== ====================
Figure                               1.1 (S8)         1.2 (S9)        Bar
==================================== ================ =============== ====================
setup at SS, func                    +10.42 ps        +8.66 ps        at least +5 ps
hold at SS, func                     +24.38 ps        +17.14 ps       met
hold at TT, func                     +17.42 ps        +13.49 ps       met
hold at FF, func                     +9.75 ps         +8.84 ps        at least +8 ps
setup at SS, shift                   +634.19 ps       +633.19 ps      met
power on the workload                87.77 mW         87.90 mW        at most 98.0 mW
port registers from the mean arrival 15.5 ps          30.4 ps         at most 33.9 ps
clock slew at the registers, TT      46.0 ps          53.3 ps         at most 60 ps
static IR drop, VDD                  1.82%            1.61%           at most 3%
static IR drop, VSS                  1.63%            1.51%           at most 3%
SRAM clock ahead at FF, routed       54.4 to 118.9 ps 52.8 to 90.9 ps at least 45 ps
scan chain lengths                   718 to 719       718 to 719      16 within 5%
lane slice registers in place        3,952            3,952           all
SLVT share                           0%               0%              at most 25%
router violations                    0                0               none
DRC and LVS                          pass             pass            pass
timing models against the block      52 of 52         52 of 52        within 1 ps or 1%
flow against sign-off                9 figures        9 figures       within about 1 ps
standard cell area                   9,041 um2        9,210 um2       -
utilization                          42.0%            42.1%           62% (pending)
die area                             117,580 um2      117,580 um2     80,700 um2 (pending)
mutants, all and control             96.7%, 90%       96.7%, 90%      85%, 70%
==================================== ================ =============== ====================

Five figures are worse than 1.1's and all keep their bars. We read the
cause of each in the reports before taking the layout:

- Setup at SS (-1.8 ps) and hold at FF (-0.9 ps). The worst setup path
  is mv_tdata[14] into u_motion_acc.s0_vectors[14], a register that the
  tree clocks 41 ps before the mean arrival at SS, so FF hold repair put
  ten buffers in its input path. The worst hold path is a scan path inside
  lane 1, repaired to the flow's 10 ps margin on its own parasitics.
- Port registers from the mean (15.5 to 30.4 ps) and clock slew (46.0 to
  53.3 ps). The tree builder rebuilt the tree round the spare flops and
  the registers that legalization moved beside the spares: 986 leaf
  buffers against 957, and a latency of 480 to 510 ps against 443 to 467
  ps. The farthest port register is u_motion_acc.error_field_short, 30.4
  ps after the mean, and the slowest clock edge is at
  u_feature_store.g_bank[3].write_data[52].
- Power (+0.13 mW). The spares draw 0.17 mW, 0.169 mW of it the spare
  flops' clock pins (1.8 uW on clk_core, 0.9 uW on clk_cfg), and the tree
  buffers 0.27 mW more. Combinational logic and register data draw 0.3 mW
  less, since the repair differs.

The SP runs show that the tree's draw, and not a fault of the spares,
sets these figures: the same spares gave port skew from 30.4 to 39.5 ps
and setup from +4.2 to +9.4 ps under different schemes (R38).

Power of S9 by group (``make power-report``, mW on the workload at TT):

=================== ====== ======= =======
Group               Cells  1.1     1.2
=================== ====== ======= =======
clock tree buffers    1221   9.87   10.14
clock gates            731   1.71    1.68
register clock pins  11599  11.69   11.86
register data        11599   3.16    3.03
combinational logic  31584   9.89    9.73
repair buffers        4718   3.51    3.51
hold buffers          6752   0.76    0.79
port buffers           467   0.08    0.08
SRAM Liberty power      14   8.10    8.10
SRAM estimates          14  39.00   39.00
total                       87.77   87.90
=================== ====== ======= =======

Not checked
-----------

- No metal-only change has been made on the layout yet, so the use of the
  spares rests on the plan and the check, not on a routed change.
- The setup margin rests on one draw of the tree (R38).

Feature origin setting and release 1.2.1
========================================

Release 1.2.1 adds FEATURE_ORIGIN (doc/interface.rst, Registers) to release
1.2's routed layout as a metal-only change made with 1.2's spare cells
(doc/specification.rst, Metal-only change). This record gives the gates by
group, the runs EC1 to EC4 that chose the patch and its routing, the masks
that change, and the whole sign-off run S10 of release 1.2.1.

.. image:: feature_origin.png

The picture is S10's layout (``make eco-picture``): macros in violet, logic
in grey, spare groups in dark red, the 22 spares taken in yellow, and the
wiring of the 45 changed nets in green (M3), magenta (M4) and cyan (M2).
runs/feature_origin_west.png shows the west end of the north rows, 0 to
200 um in x and 110 to 171 um in y, where every change lies.

Formulation
-----------

The registers that change are wait_x_offset[14:7] and wait_y_offset[14:7]
of the sampler, and in cfg_regs rdata[5], rdata[8] and rdata[9]. In 1.2's
netlist the constant 128 is a decrement of offset bits 14:7. Request bit 7
enters it only as the inverted output of request_x[7] (net _011160_, and
_011174_ for y), which drives bit 7 directly and bits 8 to 14 through three
gates each (the borrow). So on each axis an AND2 of that net with the
select feeds the three gates, and an XNOR2 gives bit 7: 4 gates, against
16 AO22 muxes and a select of 16 loads for the mux formulation. The three
registers and their logic take 18 more spares.

Before the patch was routed, each gate was assigned to a named group of
1.2's final DEF (eco/patch.py) and timed on the routed layout
(``make eco``, lines ``spare gate:`` of build/eco/new_paths.txt). The
table gives the worst slack through each gate in func mode, setup at SS and
hold at FF (run EC4, equal to S10's layout byte for byte), and the routed
length of the net that the gate drives.

========= ===================== =========================================== ======== ========= ========
group     spare                 function                                    net (um) setup SS  hold FF
========= ===================== =========================================== ======== ========= ========
r4c00     _14 SDFHx1 (clk_cfg)  FEATURE_ORIGIN                              2.1      1121.06   51.64
r4c00     _0 INVx2              its true value, and the crossing            174.8    1121.06   62.27
r4c00     _13 AO22x2            write of word 0x08 with strobe 0            0.7      126.59    43.98
r4c00     _5 AND2x2             synchronous reset                           0.7      126.59    43.98
r4c00     _4 NOR2x2             read of word 0x08                           0.4      257.30    49.85
r4c00     _7 OR2x2              read data bit 5                             19.7     122.67    49.85
r4c00     _6 AND2x2             read data bit 8 low for ID                  20.4     97.09     57.70
r4c00     _1 INVx2              read of word 0x00                           1.2      241.63    22.79
r4c00     _11 AO21x2            read data bit 9 high for ID                 16.8     138.14    22.79
r3c03     _2 BUFx4              crossing, ahead of D                        1.2      301.26    34.54
r3c03     _14 SDFHx1 (clk_core) plain copy                                  2.3      469.20    25.25
r3c03     _0 INVx2              its true value                              34.7     469.20    25.25
r4c03     _14 SDFHx1 (clk_core) the register that the sampler reads         0.5      154.43    44.27
r4c03     _0 INVx2              its true value                              2.0      505.96    44.27
r4c03     _1 INVx2              pass_active                                 1.1      409.31    59.64
r4c03     _13 AO22x2            load while no pass runs                     0.2      409.31    25.25
r4c03     _5 AND2x2             synchronous reset                           1.3      409.31    25.25
r4c03     _2 BUFx4              select to both offsets                      116.0    154.43    69.89
r3c04     _5 AND2x2             borrow into wait_x_offset[14:8]             25.4     154.43    57.43
r3c04     _10 XNOR2x2           wait_x_offset[7]                            25.5     398.69    55.28
r4c04     _5 AND2x2             borrow into wait_y_offset[14:8]             28.1     170.05    71.59
r4c04     _10 XNOR2x2           wait_y_offset[7]                            30.6     392.25    55.80
========= ===================== =========================================== ======== ========= ========

Of 1.2's nets, 14 gain or lose a load and 9 tie nets lose spare inputs;
each of the 23 is routed again whole. The spares left by unit and type are
in ``make eco-checks`` (scripts/check_spares.py --used): 22 taken, 1,388
left. The groups that served were the west column's r4c00 and r3c03 to
r4c04 of the north rows. Each gate lies within 30 um of the logic that it
changes, but for the copy flop, which sits 140 um from r4c00 on purpose
(EC3), and no group ran short of a cell type.

Runs
----

Each EC run is eco/patch.py on 1.2's final DEF as ``make final`` rebuilds
it, the changed nets routed with every other net held, and the routed
timing of ``make eco`` (open extraction on sign-off's rules, a session for
each corner and mode).

- EC1 (19 spares) routed on the flow's layers M2 to M7: 874.8 um of new
  wiring on M2 to M7, and 13 masks changed, M1 to M7 and V1 to V6.
  Sign-off's equiv and rtl passed on it. The old wiring of the nets that
  gain a load is removed with them, and two of them were wired up to M6 and
  M7 in 1.2 (pass_active's true value _023752_, and _017553_).
- EC2 took pass_active through a spare inverter from its flop's inverted
  output and bit 9 of ID through an inverter and an AO21 from nets wired on
  M4 and below, and routed on M2 to M4 only: 938.1 um, 7 masks. Hold at FF
  failed on the crossing, -17.07 ps. The copy flop in r4c02 sits on
  clknet_leaf_208_clk_core, the latest clk_core leaf near it:

  ::

        275.79  275.79   clock network delay (propagated)     clk_cfg at spare_r4c00_14
         34.47  310.26 ^ spare_r4c00_14/QN (SDFHx1_ASAP7_75t_L)
         13.32  323.58 v spare_r4c00_0/Y (INVx2_ASAP7_75t_L)
         21.64  345.21 v spare_r4c02_14/D (SDFHx1_ASAP7_75t_L)
        334.76  334.76   clock network delay (propagated)     clk_core at spare_r4c02_14
         28.00  362.76   inter-clock uncertainty
                -17.07   slack (VIOLATED)

- EC3 moved the copy to r3c03, whose leaf (clknet_leaf_143_clk_core)
  reaches it 20 ps earlier at FF, 140 um from r4c00: the crossing's hold
  at FF rose to +8.02 ps, on the bar and below 1.2's +8.84.
- EC4 put r3c03's spare BUFx4 ahead of the copy's D input: +34.54 ps at
  FF, +68.10 at TT and +118.92 at SS, and hold at FF of the whole block
  back at 1.2's +8.84 ps. The buffer's delay with the wire before it is
  60.0 ps at FF, and it took the slew at D from 101.6 to 10.9 ps. EC4 was
  taken.

=== ================================ ========= ========= ========= ======== =======
run change                           setup SS  hold TT   hold FF   wiring   masks
=== ================================ ========= ========= ========= ======== =======
EC1 19 spares, M2 to M7              not timed not timed not timed 874.8 um 13
EC2 21 spares, M2 to M4              +8.65     +10.38    -17.07    938.1 um 7
EC3 copy in r3c03                    +8.65     +13.20    +8.02     972.8 um 7
EC4 and a buffer ahead of its D      +8.65     +13.20    +8.84     973.6 um 7
=== ================================ ========= ========= ========= ======== =======

New paths of EC4 in func mode (build/eco/new_paths.txt; in shift mode the
two offset paths end at D inputs that shift mode does not time):

==================== ============= ============= ============= ============= ============= =============
path                 setup SS      hold SS       setup TT      hold TT       setup FF      hold FF
==================== ============= ============= ============= ============= ============= =============
write_to_setting     126.59        105.24        273.16        66.52         354.59        43.98
crossing             301.26        118.92        407.25        68.10         469.30        34.54
copy_to_active       469.20        70.25         528.73        43.48         562.16        25.25
pass_and_reset       409.31        70.25         486.14        43.48         528.42        25.25
select_to_offsets    154.43        95.67         307.64        63.99         388.12        44.27
request_x_to_offset  154.43        124.84        307.64        80.85         388.12        55.28
request_y_to_offset  170.05        125.99        320.04        81.41         398.90        55.80
read_bit5            122.67        105.81        267.52        67.64         346.93        49.85
read_bit8            97.09         134.99        250.62        86.07         336.44        57.70
read_bit9            138.14        63.88         279.89        35.56         356.47        22.79
==================== ============= ============= ============= ============= ============= =============

Routing and masks
-----------------

The router routed the 45 changed nets alone, with every other net held as
special wiring (eco/route_nets.tcl): 7 iterations, 4 violations at the
first and 0 at the last, 0 in the check of the whole layout. Every net off
the list is byte for byte 1.2's (scripts/splice_nets.py, and
scripts/compare_layers.py in ``make eco-checks``):

::

    changed layers: M1 V1 M2 V2 M3 V3 M4 (7 masks)
    GDS changed layers: M1 V1 M2 V2 M3 V3 M4 (7 masks)
    PASS every net off the list is routed as before, changed layers: M1 V1 M2 V2 M3 V3 M4

The changed masks are M1, V1, M2, V2, M3, V3 and M4. M1 changes with the
first vias' landing shapes, V3 and M4 with the old wiring of four nets
that 1.2 took to M4 (_017496_, _017599_, net11364 and the tie net
spare_r4c03_low) and with the new long wires. Kept: V4 to V8 and M5 to M9, and the base layers. Fewer masks
would need the old wiring of the nets that gain a load kept and only a
branch added, which this router does not do.

Scan
----

The three flops are spares outside the chains, and the chains are 1.2's
(16 chains, 718 to 719 flops, ``make eco-scan-shift``). At most the 140
stuck-at faults on the 70 pins of the 22 spares taken lose scan access,
0.034% of the 410,650 on the 205,325 connected cell pins of the layout.
Some of them stay reachable from chained registers around them (the offset
gates from request_x[7] and wait_x_offset, the read-back gates through
rdata), which was not counted, so 0.034% is an upper bound.

Checks of the change
--------------------

- Bench of the patched copy (``make eco-bench``): 12 of 12 runs, 11.68 s
  of simulation; lines 99.83% (1,156 of 1,158), branches 99.42% (512 of
  515); mutants 96.7% of all and 90% of the control mutants, the same draw
  and survivors as 1.2 (clock_gate.sv:15, box_prop.sv:146,
  feature_store.sv:181). No drawn mutant fell in the new logic. Of 15 hand
  mutants of the new logic, 13 failed the bench. The two that survive
  (scheduler.sv:141, the reset of feature_origin_active removed or set to
  1) change nothing that a port can see: outside a pass the register loads
  from the copy on every edge, pass_active is reset itself, and no pass
  starts within a cycle of reset. The bench with the new cases fails on
  1.2's RTL in all ten eco_* runs (ID version 1, bit 5 read as 0, and ROI
  beats of every pass at setting 1).
- Equivalence of the patched layout's netlist with the patched RTL
  (``make eco-equiv``): EQUIVALENT in 11 s, with the spare flops named
  after their registers (build/eco/registers.txt). With the spare names
  the check had not ended after 21 minutes and was stopped.
- Timing models of 1.2.1 against the patched block (``make eco-views``):
  52 of 52 figures within 1 ps or 1%.

Sign-off run S10
----------------

S10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e82ec71
beside the locked files, with an empty HOME, in 66 minutes 36 seconds. It
rebuilt release 1.2's layout (route-checks pass: router 0, SRAM clocks
50.9 to 89.4 ps ahead at FF after the tree and 52.8 to 90.9 ps after
routing), patched and routed it, ran ``make eco-checks``, the scan shift
through the patched netlist and the views, and then the change's
configuration. Its base final DEF and its patched final DEF are byte for
byte those of EC4. Two earlier starts stopped on faults of the make rules,
not of the design: the scan shift was handed the netlist copy without scan
outputs (bb1f961 mended it), and a clean clone lacked the patched copy and
its synthesis when sign-off read them (e82ec71).

::

    PASS  frozen       15 of 15 items passed, 232 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 2515 s
    PASS  drc          3 of 3 items passed, 3035 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN kingklip_roi (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The frozen check holds base_layers, pins, outline, ports, the clock tree
and layers V4 to M9 at 0 changes. The goals give cells_added,
cells_removed, cells_resized and cells_moved at 0, power 87.899 mW, and
the die area open as in 1.2 (signoff/pending). nets_rerouted is 45.

============================== ===================== ===================== =========
figure                         1.2 (S9)              1.2.1 (S10)           bar
============================== ===================== ===================== =========
setup SS, TT, FF (ps)          +8.66, +107.2, +160.8 +8.65, +107.2, +162.0 +5 at SS
hold SS, TT, FF (ps)           +17.14, +13.49, +8.84 +16.72, +13.20, +8.84 +8 at FF
shift setup SS (ps)            +633.19               +633.19               met
power (mW)                     87.90                 87.90                 98.0
port register skew (ps)        30.4                  30.4                  33.9
clock slew TT (ps)             53.3                  53.3                  60
static IR VDD, VSS             1.61%, 1.51%          1.61%, 1.51%          3%
SRAM clock ahead at FF (ps)    52.8 to 90.9          52.8 to 90.9          45
chains                         16, 718 to 719        16, 718 to 719        5%
slice registers in place       3,952                 3,952                 all
SLVT share                     0%                    0%                    25%
router violations              0                     0                     0
DRC stock markers, judged      88,106, none          88,112, none          none
LVS, crossings, structure      pass                  pass                  pass
equiv, rtl, gatesim            pass                  pass                  pass
models against the block       52 of 52              52 of 52              all
flow against sign-off          9 within 0.01 ps      9 within 0.01 ps      1 ps
synthesized cells              42,572                42,659 (patched copy) n/a
placed cells                   57,072                57,072                n/a
mutants, control mutants       96.7%, 90%            96.7%, 90%            85%, 70%
lines, branches                99.8%, 99.4%          99.8%, 99.4%          90%
wire length (um)               675,874               676,744               n/a
============================== ===================== ===================== =========

Hold at SS and TT moved by 0.4 and 0.3 ps. The worst hold path at both is
1.2's, the crossing into u_cfg_regs.fields_cfg[0]. Its data arrives as in
1.2 (583.54 against 583.52 ps at SS) and its required time is 0.44 ps
later, so the capture clock of that clk_cfg leaf arrives later. The
likeliest cause is the coupling of the new M3 and M4 wires near cfg_regs to
that leaf's wiring, which was not traced further. The six more DRC markers
lie in the stock classes, which the deck does not judge, and no judged rule
is broken. The SRAM clock advance, port skew and clock slew are 1.2's,
since the clock tree is kept.

A check added after S10 (3a40486, scripts/check_routed_slack.py in ``make
eco-checks``) reads S10's routed summaries, 6 sessions, 60 new paths and
132 spare gate slacks, and finds none negative.

Left open: the die-area goal and utilization as in 1.2. Not run: ``signoff
run --release`` on 1.2.1 (it would fail on the same goal), and the eco_*
bench runs in the four-state simulator and at LANES 4 and 8 (the four-state
run, read-clocks and the lane runs use 1.2's cases).

Runs
====

Each run that decided something has a record beside this table. WNS and TNS
are setup at SS with 20 ps of setup uncertainty and the 5% derates, with
ideal clocks before the clock tree. Hold is the worst hold slack at FF.
Overflow and DRC count are the global router's and the detailed router's.
R2's last column gives sign-off's setup slack at SS and hold slack at FF in
ps. The WNS and hold of S1 to S3, S5 and S6 are sign-off's, and their DRC
count is the deck's markers of judged rules in the sampled windows. F1 to
F6 are flow runs timed after routing (setup at SS, hold at FF, func mode), as
are the trials B1 and B2 and the spare runs SP1 to SP6. EC1 to EC4 are
metal-only changes on S9's layout, timed the same way after the changed
nets alone were routed. Their DRC count is the router's.

======================= ========= ============ ========= ========== ======= ========== =========== =======================
run                     RTL       stage        WNS (ps)  TNS (ps)   hold    overflow   DRC count   area
======================= ========= ============ ========= ========== ======= ========== =========== =======================
lane trial              working   synthesis    -9.4      n/a        n/a     n/a        n/a         1,365 cells, one lane
lane trial, fixed       working   synthesis    -0.9      n/a        n/a     n/a        n/a         1,254 cells, one lane
turned-macro trial      working   routing      n/a       n/a        n/a     0          796         motion_acc alone
upright control         working   routing      n/a       n/a        n/a     0          0           motion_acc alone
own-via trial           c60e891   pin access   n/a       n/a        n/a     n/a        n/a         368 of 368 pins without access
first synthesis         7bc6639   synthesis    -87       n/a        n/a     n/a        n/a         40,405 cells
P2, table east          7bc6639   placement    -37.87    -596.28    n/a     n/a        n/a         40.3%
P3, table west          7bc6639   placement    -14.55    -49        n/a     n/a        n/a         40%
P4                      80d1c5f   placement    -99.1     -3,753     n/a     n/a        n/a         41%
P5                      9e5e660   placement    -41.06    -1,185.67  n/a     n/a        n/a         41.4%
P6                      df670c6   placement    -108.48   -24,715    n/a     n/a        n/a         41.5%
P7                      d8a15cd   placement    -257.36   -74,293    n/a     n/a        n/a         41.5%
P8                      d8a15cd   placement    -9.24     -20.56     n/a     n/a        n/a         41.5%
P9                      d8a15cd   placement    +12.82    0          n/a     n/a        n/a         41.5%
P10                     6bf4c90   placement    +12.82    0          n/a     n/a        n/a         41.4%, 44,531 cells
C1, tree                working   clock tree   -384.72   -53,053    +0.86   n/a        n/a         P10
C2, clk_cfg balanced    working   clock tree   -54.53    -23,477    +1.11   n/a        n/a         P10
C3, LVT clock buffers   working   clock tree   -37.62    -17,780    -68.68  n/a        n/a         P10
C4, SRAM gates kept     working   clock tree   -31.56    -5,987     +1.01   n/a        n/a         P10
R1, routed trial        working   detail route +1.42     0          +10.04  0          0           42%, 72,276 cells
R2, committed flow      3a19eda   detail route +1.42     0          +10.04  0          0           42%, sign-off +0.27 / +7.7
S1, whole sign-off      3cc7b21   GDS          +0.27     0          +7.7    0          426 deck    42.1%, 108 mW, IR 2.93%
S2, whole sign-off      fbe3774   GDS          +3.7      0          +10.1   0          0 deck      42.3%, 106 mW, IR 3.96%
S3, whole sign-off      cab8a9e   GDS          +4.1      0          +9.2    0          0 deck      42.4%, 109 mW, IR 2.00%, PASS
S4, stopped after 21    ae1f12a   GDS          n/a       n/a        n/a     0          n/a         electrical fails: scan_out[0] unbuffered
S5, whole sign-off      7b22933   GDS          +10.2     0          +3.8    0          0 deck      42.5%, 109 mW, IR 1.78%, OPEN
F1, skew and buffers    working   GDS          -47.35    n/a        +12.30  0          0           flow's own report
F2, chain order         working   GDS          +3.58     0          +9.98   0          0           flow, open extraction
F3, LVT clock gates     working   GDS          +7.80     0          +10.38  0          0           flow, open extraction
F4, port buffers        75e7780   GDS          +5.80     0          +8.22   0          0           flow, open timer
S6, whole sign-off      75e7780   GDS          +5.80     0          +8.22   0          0 deck      42.2%, 106 mW, IR 1.85%, OPEN
S7, clean clone         fb7359a   GDS          +5.80     0          +8.22   0          0 deck      as S6, record 16 of 16, OPEN
release run             fb7359a   GDS          +5.80     0          +8.22   0          0 deck      --release: FAIL on the die-area goal
F5, repeated reads      6a46d45   GDS          -1.65     n/a        -3.43   0          0           96.1 mW, flow, open timer
T1, gates as leaves     working   clock tree   n/a       n/a        n/a     n/a        n/a         stopped: 260 ps skew, 1,095 ps slew
B1, ICGx4 up to 32      working   GDS          +7.16     0          +7.93   0          0           86.3 mW, 406 register gates
B2, ICGx2 up to 16      working   GDS          +10.42    0          +9.75   0          0           87.8 mW, 717 register gates
F6, committed flow      2bbbd0c   GDS          +10.42    0          +9.75   0          0           final DEF equal to B2's
S8, whole sign-off      469a3c7   GDS          +10.42    0          +9.75   0          0 deck      42.0%, 87.8 mW, IR 1.82%, OPEN
SP1, spares             working   GDS          -10.17    n/a        +8.63   0          0           42%, one SRAM 165 ps early
SP2, SRAM advance cap   working   GDS          +8.66     0          +8.84   0          0           87.9 mW, 18 checks pass
SP3, flops hung late    working   GDS          +9.35     0          +9.11   0          0           88.2 mW, clocks check fails
SP4, after legal place  working   GDS          +5.37     0          +9.60   0          0           87.9 mW, port skew fails
SP5, after legal, tree  working   GDS          +4.21     0          +9.83   0          0           under the +5 ps margin
SP6, committed flow     36f6367   GDS          +8.66     0          +8.84   0          0           final DEF equal to SP2's
S9, whole sign-off      352a826   GDS          +8.66     0          +8.84   0          0 deck      42.1%, 87.9 mW, IR 1.61%, OPEN
EC1, 19 spares, M2-M7   working   ECO route    n/a       n/a        n/a     n/a        0           874.8 um new wiring, 13 masks
EC2, 21 spares, M2-M4   working   ECO route    +8.65     0          -17.07  n/a        0           938.1 um, 7 masks, crossing hold fails
EC3, copy in r3c03      working   ECO route    +8.65     0          +8.02   n/a        0           972.8 um, 7 masks
EC4, buffer before copy 8090785   ECO route    +8.65     0          +8.84   n/a        0           973.6 um, 7 masks, 22 spares
S10, whole sign-off     e82ec71   GDS          +8.65     0          +8.84   0          0 deck      1.2.1: 42.1%, 87.9 mW, IR 1.61%, OPEN
CT1, compact outline    working   GDS          +4.12     0          +8.87   0          0           compact; spare group 28 um off
CT2, short rows, ECO    working   GDS          -24.19    n/a        +10.16  0          0           motion bank gate enable
CT3, gate 30 ps short   working   GDS          -42.58    n/a        n/a     0          0           north bank gate enable
CT4, north pairs turned working   GDS          +9.80     0          +9.11   0          0           63.1%, track table advance 42.6 ps
CT5, 60 ps SRAM advance working   GDS          +5.31     0          +8.62   0          0           63.1%, spare reach 110 um
CT6, 8 um rows, ECO 12  working   GDS          +8.71     0          +10.13  0          0           63.0%, spare reach 44 um
CT7, no gap rows        working   GDS          +16.85    0          +9.52   0          0           63.0%, 76 spare groups
CT8, 27 um spare grid   6150cb6   GDS          +13.71    0          +9.83   0          0           62.9%, all project checks pass
S11, whole sign-off     6150cb6   GDS          +13.71    0          +9.83   0          0 deck      compact: 62.9%, 91.6 mW, IR 5.47%, FAIL
CT9, M5 and M9 halved   working   GDS          +10.16    0          +8.93   0          0           63.0%, IR 3.72% (power, ir only)
CT10, M8 halved         d0c5176   GDS          +12.08    0          +9.90   0          0           63.0%, IR 2.15% (power, ir only)
release run             6150cb6   GDS          +8.65     0          +8.84   0          0 deck      1.2.1 --release: FAIL on the die-area goal only
S12, whole sign-off     d0c5176   GDS          +12.08    0          +9.90   0          0 deck      compact 1.0: 63.0%, 91.9 mW, IR 2.15%, PASS
release run             d0c5176   GDS          +12.08    0          +9.90   0          0 deck      compact --release: PASS, 30 checks
FT1, grade at 625 ps     working   GDS          -11.47    n/a        +4.86   0          0           grade: compact 1.0 unchanged but the period
FT2a, SLVT, branches    working   GDS          +2.03     0          +9.61   0          0           grade: 20.5% SLVT, ports the worst
FT2b, branch reach      working   GDS          -1.08     n/a        n/a     0          0           grade: motion gates on the root net
FT2c, budgets again     working   GDS          +3.56     0          +6.38   0          0           grade: hold short on lane scan inputs
FT3, RTL change set     working   GDS          -2.19     n/a        +10.25  0          0           grade: input ports fail
FT4, port buffers       working   GDS          +0.62     0          +10.89  0          0           grade: hold padding on inputs
FT5, LVT hold buffers   working   GDS          +11.10    0          +10.45  0          0           grade: 14.5% SLVT, spares 1.7%
FT6, 24 um spare grid   e885ef6   GDS          +15.03    0          +11.92  0          0           grade: 28.3% SLVT, over 25%
FT7, 22 um spare grid   working   GDS          +3.40     0          +9.42   0          0           grade: spares 2.0%, mv\_ setup short
FT8, SLVT recovery      7a89c49   GDS          +15.18    0          +11.92  0          0           grade: 63.8%, 2.33% SLVT, all checks pass
S13, whole sign-off     7a89c49   GDS          +15.18    0          +11.92  0          0 deck      compact-fast 1.0: 101.6 mW, IR 2.43%, PASS
release run             7a89c49   GDS          +15.18    0          +11.92  0          0 deck      compact-fast --release: PASS, 30 checks
FT9a, scan_in at stitch working   GDS          +7.24     0          +12.08  0          0           grade: no input resize, 103.35 mW
FT9b, inputs kept       working   GDS          +13.06    0          +11.70  0          0           grade: every input buffer kept, 103.45 mW
FT9c, second spare flop 74a9f23   GDS          +14.89    0          +11.23  0          0           grade: spares 2.14%, 102.90 mW
FT9c, whole sign-off    74a9f23   GDS          +14.89    0          +11.23  0          0 deck      grade: FAIL on the power goal alone
FT9d, more spare gates  working   GDS          +6.77     0          +9.45   0          0           grade: spares 2.06%, 103.72 mW
FT10, tree bound 40 ps  working   GDS          +7.62     0          +12.29  0          0           grade: 98.51 mW, port skew 43.6 ps
FT11, scan_in buffers   working   GDS          +16.09    0          +12.88  0          0           grade: 101.68 mW, models 52 of 52
S14, whole sign-off     0dc13e4   GDS          +16.09    0          +12.88  0          0 deck      compact-fast 1.0.1: 101.7 mW, IR 2.51%, PASS
release run             0dc13e4   GDS          +16.09    0          +12.88  0          0 deck      compact-fast 1.0.1 --release: PASS, 30 checks
======================= ========= ============ ========= ========== ======= ========== =========== =======================

Records: lane_trial.rst, turned_macro_trial.rst, synth_first.rst,
place_first.rst (P1 to P3), place_scan.rst (P4 to P10), route_trial.rst
(C1 to C4, R1 and R2), signoff_first.rst (S1), signoff_second.rst (S2 to S5),
turned_via_trial.rst, signoff_sixth.rst (F1 to F4, S6, S7 and the release run),
power_recovery.rst (F5, T1, B1, B2, F6 and S8), spare_cells.rst (SP1 to
SP6 and S9), feature_origin.rst (EC1 to EC4 and S10), compact_outline.rst
(CT1 to CT10, S11 and S12, the compact derivative), compact_fast.rst
(FT1 to FT8, S13 and its release run, the 1.6 GHz grade), compact_fast_1_0_1.rst
(FT9a to FT11, S14 and its release run, the grade's hold buffers).

Final DEF hashes (sha256). S9 and S10 recorded none. Their layouts as make
rebuilds them, from dafd633 before the layout scripts took the outline from
settings and again from the parameterized scripts, are byte for byte
equal, and their routed timing equals S9's and S10's figures:

======================================= ==================================================================
layout                                  sha256 of the final DEF
======================================= ==================================================================
1.2 (build/kingklip_roi/final.def)      a5bab86649c042a22a44d9edc331349aa1aeda04a0774566bb83366de90f7bd3
1.2.1 (build/eco/final.def)             eaa067ff347e49294d99deb7caf4ff9dc23251d4d5af15009d242abd4d55c623
compact, CT8 and S11                    31c52deee8aa0e99db3cf23fb0f1981ed8c336cf3608b5e003307015a5f290c9
compact 1.0, CT10 (build/compact/...)   c3483452dd593eaac6f25a40ee4649b3e177afe972413fc79b2298be0b0b4314
compact-fast 1.0, FT8 and S13 (fast)    58234b2cee71c1613855a5b5737fdb5e9b15685d7b27b3fca240691fe727f97c
compact-fast 1.0.1, FT11 and S14 (fast) 6dfff17e7a357d6672d5bca8f4753e4a0fda161e4d7d7dc76d3b49f0cb296e1c
======================================= ==================================================================

The CT runs are the compact derivative's, timed like the F runs. Their
TNS column is 0 where setup was met and n/a where it was not read.

"working" marks a run on RTL or scripts that were not committed as they
stood. The first-synthesis slack is synthesis's own timer with ideal clocks
and no wires. P1 (-323 ps, RTL before the first fixes) kept no TNS.

Releases
--------

Each release rests on a whole sign-off run in a clean clone, made with
``make signoff SIGNOFF_FLAGS=--record`` (``make signoff-compact`` for
compact 1.0, ``make signoff-compact-fast`` for the compact-fast releases,
named in full in the table).

================== ======= =========================== =============================================================
release            commit  whole sign-off run          verdict
================== ======= =========================== =============================================================
1.0                fb7359a S6, and S7 in a clean clone OPEN on the die-area goal, and ``--release`` FAIL on it alone
1.1                e104488 S8, on the code of 469a3c7  OPEN on the die-area goal
1.2                352a826 S9                          OPEN on the die-area goal
1.2.1              e82ec71 S10                         OPEN on the die-area goal, and ``--release`` FAIL on it alone
compact 1.0        d0c5176 S12                         PASS, and ``--release`` PASS
compact-fast 1.0   7a89c49 S13                         PASS, and ``--release`` PASS
compact-fast 1.0.1 0dc13e4 S14                         PASS, and ``--release`` PASS
================== ======= =========================== =============================================================

Tags ``1.0`` and ``1.1`` name the same commits in the repository they were
made in.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 is the specified block on the specification's 4:1 outline.
It adds FEATURE_ORIGIN, a read-write bit that places a feature position at
the centre of its cell (0, the reset value and 1.2's only convention) or at
its corner (1), and ID version 2 (doc/interface.rst, Registers). It is a
metal-only change on release 1.2's routed layout, made with 22 of 1.2's
spare cells in 5 groups and 45 rerouted nets on M1 to M4. Seven masks
change (M1, V1, M2, V2, M3, V3, M4), and every other net, cell, fill cell
and mask is 1.2's (runs/feature_origin.rst, doc/specification.rst
Metal-only change). The RTL change is the change set
eco/feature_origin.patch, applied to a copy, so rtl/ and tb/ stay 1.2's and
``make final`` still rebuilds 1.2's layout, whose own sign-off is ``make
signoff-1.2``. Every target of 1.2 holds on 1.2.1.

**Release 1.2.1 is not signed off.** The whole sign-off run S10, in a
clean clone of e82ec71 beside the locked files with an empty HOME (66
minutes 36 seconds with ``SIGNOFF_JOBS=8``), ended SIGNOFF OPEN. 29 checks passed, the lock check and the frozen check among
them, and the only open item is the specification's die-area goal (117,580
um2 against at most 80,700 um2), listed in signoff/pending with its
reasons. Every other figure meets its target, except utilization, which
follows from the same outline. Its layout, rebuilt by the current scripts,
is byte for byte S10's (final DEF hashes above).

``make signoff`` rebuilds 1.2's layout from a clean checkout to GDS with its
routed checks, builds the patched copy and its synthesis, applies the change
(patch, routing of the changed nets alone, GDS), runs the project's checks
on the patched layout and the scan shift through its netlist, builds
1.2.1's views (build/eco/views) and compares the timing models with the
block. It then runs the command in full under signoff/kingklip_roi_eco.toml,
in both modes (func and shift) at SS, TT and FF, and compares the flow's
routed figures with sign-off's (``make eco-correlation``). There is one
level, kingklip_roi, so this flat run is the whole sign-off and there is no
hierarchy to time flat. ``make signoff-1.2`` signs off release 1.2's layout
as it was, as in run S9 (50 minutes 49 seconds).

The RTL was frozen at 6a6c706 after S3 and changed three times since, for
review findings R16 and R18 (a973404), for R19 (99be6d9, the register
crossings and the LVT clock gate), and for R30 (6a46d45, the repeated
feature reads). Release 1.2.1's change set is the fourth, kept apart in
eco/ as a metal-only change asks.

In S10 the standard cells take 9,210 um2 (the spares included) and the 14
macros 38,852 um2. 62% utilization at 4:1 would need a core of about 558 x
139.5 um, lower than the 166.6 um of the upright 2048x39 banks, and turned
they have no pin access with the kit's vias or with a via of our own
(runs/turned_macro_trial.rst, runs/turned_via_trial.rst). So the outline is
the upright fallback: die 685.8 x 171.45 um, core 683.1 x 168.75 um, 42.1%
utilized.

Releases 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added 94 groups of spare cells (1,598 cells, 186.4 um2, 2.06%
of the standard-cell area) on a grid over every standard-cell area and in
every lane region (runs/spare_cells.rst, doc/integration.rst Metal-only
changes). Release 1.1 recovered power, 87.8 mW against 1.0's 105.8 mW
(runs/power_recovery.rst). Release 1.0 is S6 (runs/signoff_sixth.rst).

Compact 1.0
~~~~~~~~~~~

The compact derivative, compact 1.0, is release 1.2.1's function on a
340.902 x 230.31 um die, 1.48:1, at 63.0% utilization, for an SoC floorplan
that can give the block a squarer slot (doc/specification.rst and
doc/integration.rst, Compact derivative, and runs/compact_outline.rst).

In a clean clone of d0c5176 beside the locked files, with an empty HOME,
the layout, its checks and views took 10 minutes 30 seconds, and the whole
sign-off run S12, ``make signoff-compact SIGNOFF_FLAGS=--record``, then
took 42 minutes 51 seconds. S12 ended **SIGNOFF PASS**. 29 checks passed,
the die-area goal was met at 78,513 um2 and every other locked limit was
met. The derivative's aspect is not the specification's 4:1, so it is not
signed off against the specification's outline whatever the command's
verdict (the row floorplan_check.compact.outline in signoff/pending), and
the specified block's die-area item stays open. The earlier run S11 on
6150cb6, from an empty build folder in one command, took 47 minutes 9
seconds and failed the static IR drop alone.

``make signoff-compact`` builds the patched copy, its synthesis and the
derivative's layout from a clean checkout with the routed checks, the scan
shift and the views with their comparison. It then runs the whole sign-off
under signoff/kingklip_roi_compact.toml and compares the flow's routed
figures with sign-off's (build/compact/flow_vs_signoff.log).

Release runs
~~~~~~~~~~~~

``signoff run --release`` allows no open item.

- On 1.2.1, in a clean clone of 6150cb6, whose 1.2.1 layout and
  configuration are e82ec71's (44 minutes 17 seconds), it ended SIGNOFF
  FAIL. 30 checks passed and only the die-area goal failed, the item that
  S10 carries as open, and its record check matched S10's figures (16 of
  16).
- On compact 1.0, on S12's layout (41 minutes 42 seconds), it ended SIGNOFF
  PASS with 30 checks passed, its record check matching S12's figures (16
  of 16) (runs/compact_outline.rst, Release runs).
- It was not run on 1.1 or 1.2. On 1.0 it failed only on the same die-area
  goal.

Targets of 1.2.1 and 1.2
------------------------

Figures are from S10 (``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of e82ec71, runs/feature_origin.rst, runs/signoff.csv) unless the row
says otherwise. The last column gives release 1.2's figure (S9, commit
352a826).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured (1.2.1)
     - run
     - 1.2 (S9)
   * - metal-only change
     - no cell added, removed, moved or resized; the changed masks as few as the change allows
     - cells added, removed, resized and moved 0; base layers, pins, outline, ports, clock tree and V4 to M9 unchanged (sign-off's frozen check); 45 nets rerouted; 7 masks changed, M1 V1 M2 V2 M3 V3 M4, the DEF and the GDS agreeing, every other net wired as in 1.2 (``make eco-checks``)
     - S10
     - not applicable
   * - spare cells
     - about 2% of the standard-cell area, a group within about 25 um of every cell, one in each lane region
     - 94 groups, 1,598 cells, 186.4 um2 (2.06%); largest cell-to-group distance 26.6 um; 22 taken by the change, 1,388 left (``make eco-checks``)
     - S10
     - 94 groups, none taken
   * - power on the workload
     - at most 98.0 mW (the project's goal); 100 to 130 mW expected
     - 87.9 mW (sign-off, an estimate resting on typical-only SRAM views and the macro figures)
     - S10
     - 87.9 mW
   * - clk_core setup, 5% OCV
     - 678 ps, and at least +5 ps at SS for this release
     - SS +8.7 ps, TT +107.2 ps, FF +162.0 ps (sign-off); the flow's routed report reads the same
     - S10
     - +8.7, +107.2, +160.8 ps
   * - hold
     - met, and at least +8 ps at FF for this release
     - SS +16.7 ps, TT +13.2 ps, FF +8.8 ps (sign-off)
     - S10
     - +17.1, +13.5, +8.8 ps
   * - the change's new paths
     - reported at every corner and mode
     - worst setup +97.1 ps at SS (read data bit 8), worst hold +22.8 ps at FF (read data bit 9); the clk_cfg to clk_core crossing +34.5 ps hold at FF (runs/feature_origin.rst)
     - EC4, S10's layout
     - not applicable
   * - shift mode at 100 MHz
     - met
     - setup +633.2 ps at SS, hold +8.8 ps at FF (sign-off)
     - S10
     - +633.2, +8.8 ps
   * - router violations, opens, shorts
     - none
     - 0 (the router's report of the changed nets and of the whole layout, ``scripts/router_drc_check.py``), and sign-off's routing check
     - S10
     - 0
   * - DRC
     - no class beyond a stock block's
     - no judged rule broken in the 249 windows the deck ran on; 88,112 markers in 14 classes that stock blocks break too, which sign-off does not judge
     - S10
     - 88,106 markers, same classes
   * - port registers near the mean clock arrival
     - 5% of the period (33.9 ps)
     - 30.4 ps
     - S10
     - 30.4 ps
   * - clock slew at the registers, TT
     - at most 60 ps (sign-off's limit)
     - 53.3 ps
     - S10
     - 53.3 ps
   * - port buffers
     - every port
     - every port (sign-off's electrical check); every output port with a driver of its own in the synthesized netlist (``make port-drivers``)
     - S10
     - as S10
   * - SRAM clock ahead of its launching registers at FF
     - at least 45 ps
     - 50.9 to 89.4 ps after the tree, 52.8 to 90.9 ps after routing (``scripts/sram_clock_check.py``; the tree is 1.2's)
     - S10
     - as S10
   * - static IR drop
     - 3% per rail
     - 1.61% on VDD (11.3 mV), 1.51% on VSS (sign-off, an estimate)
     - S10
     - 1.61%, 1.51%
   * - die area (locked goal)
     - at most 80,700 um2
     - 117,580 um2 (open, signoff/pending)
     - S10
     - 117,580 um2
   * - utilization
     - 62%
     - 42.1% (open, see above)
     - S10
     - 42.1%
   * - SLVT share
     - at most 25%
     - 0% (``scripts/vt_share.py``)
     - S10
     - 0%
   * - scan chains
     - 16 within 5%
     - 16 of 718 to 719 flops (0.14%), 2 lockup latches, 94 spare flops off the chains, 3 of them now in the logic (``scripts/check_chains``); at most 0.034% of the stuck-at faults lose scan access
     - S10
     - as S10, no spare taken
   * - scan shift
     - every chain intact
     - all 16 chains shift at their traced length and polarity through the patched netlist (``make eco-scan-shift``)
     - S10
     - as S10
   * - lane slices in place
     - in the routed database
     - all 3,952 slice registers in place and fixed (``scripts/check_slices``)
     - S10
     - as S10
   * - LVS, crossings, structure, gate-level simulation
     - pass
     - pass
     - S10
     - pass
   * - equivalence
     - netlist equals RTL
     - final netlist against the patched copy's synthesis and RTL (sign-off's equiv and rtl); the patched layout's netlist against the patched RTL (``make eco-equiv``, in CI)
     - S10
     - pass
   * - timing models against the block
     - within 1 ps or 1%
     - 52 of 52 figures for 1.2.1's models (``make eco-views``)
     - S10
     - 52 of 52
   * - flow against sign-off
     - within about 1 ps
     - 9 figures within 0.01 ps; hold in shift mode not compared (``make eco-correlation``)
     - S10
     - 9 within 0.01 ps
   * - lock
     - the project's copies equal the locked files
     - 3 of 3 (sign-off's lock check, the clone beside the locked files)
     - S10
     - 3 of 3
   * - bin latency
     - at most 12 cycles
     - 8 cycles, asserted on every bin of every bench run
     - bench
     - 8
   * - throughput at LANES 16
     - 392 cycles a track
     - 392 (bench_track_cycles)
     - S10
     - 392
   * - size
     - about 78,000 placed cells (the locked limit of 156,000 is a ceiling)
     - 42,659 synthesized cells of the patched copy at LANES 16; 57,072 placed, 1,598 of them spares
     - S10
     - 42,572; 57,072
   * - bench
     - self-checking
     - 12 runs of the patched copy pass, new cases for the setting at both values and every 1.2 case at 0; lines 99.8%, branches 99.4%; mutants 96.7%, 90% in control logic (bars 85% and 70%)
     - S10
     - as S10 on 1.2's RTL

Compact 1.0 against 1.2.1
-------------------------

Figures of compact 1.0 are from S12 (``make signoff-compact
SIGNOFF_FLAGS=--record`` in a clean clone of d0c5176, runs/compact_outline.rst,
runs/signoff.csv) and the flow's routed report of the same layout (CT10).
The shift-mode figures are sign-off's, from S12's sign-off report. The flow
and sign-off are not compared on hold in shift mode (see Open below). The
figures of 1.2.1 are S10's.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - compact 1.0 (S12)
     - 1.2.1 (S10)
   * - outline
     - 4:1, die at most 80,700 um2
     - 340.902 x 230.31 um, 1.48:1 (open by design), 78,513 um2 (goal met)
     - 685.8 x 171.45 um, 4:1, 117,580 um2 (goal open)
   * - utilization
     - 62%
     - 63.0% of the 76,978 um2 core
     - 42.1% (open)
   * - clk_core setup at SS, 5% OCV
     - at least +5 ps
     - +12.1 ps (sign-off; the flow reads the same)
     - +8.7 ps
   * - hold at FF
     - at least +8 ps
     - +9.9 ps (sign-off)
     - +8.8 ps
   * - shift mode at 100 MHz
     - met
     - setup +630.4 ps at SS, hold +9.9 ps at FF, +25.8 ps at SS and +19.0 ps at TT (sign-off)
     - +633.2, +8.8 ps
   * - power on the workload
     - at most 98.0 mW
     - 91.9 mW (sign-off, an estimate as for 1.2.1)
     - 87.9 mW
   * - static IR drop
     - 3% per rail
     - 2.15% on VDD (15.1 mV), 1.96% on VSS (sign-off)
     - 1.61%, 1.51%
   * - SRAM clock ahead at FF
     - at least 45 ps
     - 65.1 to 151.3 ps after routing
     - 52.8 to 90.9 ps
   * - port registers near the mean arrival
     - 33.9 ps
     - 20.9 ps
     - 30.4 ps
   * - clock slew at the registers, TT
     - at most 60 ps
     - 46.6 ps
     - 53.3 ps
   * - scan chains
     - 16 within 5%
     - 16 of 719 to 720 flops (0.14%), 83 spare flops off the chains; all 16 shift in the routed netlist
     - 16 of 718 to 719
   * - lane slices
     - placed and fixed in each lane region
     - 3,952 in place after routing; regions 10.42 x 45.09 um, 51.8% filled
     - 3,952 in place; about 21 x 35 um
   * - spare cells
     - about 2%, within about 25 um of every cell
     - 83 groups, 1,411 cells, 1.7%; every cell within 23.3 um
     - 94 groups, 2.06%; 26.6 um
   * - SLVT share
     - at most 25%
     - 0%
     - 0%
   * - bin latency, throughput
     - 12 cycles, 392 cycles a track
     - 8 cycles, 392
     - 8, 392
   * - DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass; DRC breaks no judged rule (118,632 markers in 12 classes that stock blocks break too)
     - pass
   * - timing models against the block
     - within 1 ps or 1%
     - 52 of 52 (views/compact)
     - 52 of 52
   * - lock
     - the project's copies equal the locked files
     - 2 of 2 items (a third, the limits file of the name, is not counted for this name; review row C12)
     - 3 of 3

Compact-fast 1.0 and 1.0.1
--------------------------

The grade's two releases against the targets. Compact-fast 1.0's figures
are from S13 (``make signoff-compact-fast FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone of 7a89c49) and its report, those
of 1.0.1 from S14 (the same command in a clean clone of 0dc13e4). The
records are runs/compact_fast.rst and runs/compact_fast_1_0_1.rst.

.. list-table::
   :header-rows: 1

   * - target
     - compact-fast 1.0
     - compact-fast 1.0.1
   * - outline
     - 340.902 x 230.31 um, 1.48:1 (open by design)
     - 340.902 x 230.31 um, 1.48:1 (open by design)
   * - die area (locked goal)
     - 78,513 um2
     - 78,513 um2
   * - utilization
     - 63.8%
     - 63.8%
   * - clk_core setup, 5% OCV
     - at 625 ps: SS +15.2, TT +93.1, FF +135.6 ps
     - at 625 ps: SS +16.1, TT +98.8, FF +139.7 ps
   * - hold
     - SS +31.8, TT +21.9, FF +11.9 ps
     - SS +27.0, TT +18.9, FF +12.9 ps
   * - shift mode at 100 MHz
     - setup +582.2 ps at SS (the 625 ps rst_n bound), hold +11.9 ps at FF
     - setup +582.6 ps at SS (the 625 ps rst_n bound), hold +12.9 ps at FF
   * - power on the workload
     - 101.6 mW (an estimate; goal at most 102.8 mW)
     - 101.7 mW (an estimate; goal at most 102.8 mW)
   * - static IR drop
     - 2.43% on VDD (17.0 mV)
     - 2.51% on VDD (17.6 mV), 2.44% on VSS
   * - port registers near the mean clock arrival
     - 25.3 ps (5% of 625 ps is 31.25)
     - 26.2 ps (5% of 625 ps is 31.25)
   * - clock slew at the registers, TT
     - 48.0 ps
     - 48.0 ps
   * - SRAM clock ahead at FF, routed
     - 58.3 to 79.5 ps, each inside its window
     - 58.4 to 79.0 ps, each inside its window
   * - spare cells
     - 93 groups, 1.8%, 23.4 um (open: about 2%)
     - 93 groups, 1.8%, 23.4 um (open: about 2%)
   * - scan chains
     - 16 of 736 to 737 flops, all shifting
     - 16 of 736 to 737 flops, all shifting
   * - lane slices
     - 3,952 in place
     - 3,952 in place
   * - SLVT share
     - 2.33%
     - 1.95%
   * - router violations
     - 0
     - 0
   * - DRC
     - no judged rule broken
     - no judged rule broken
   * - LVS, crossings, structure, equivalence, gate-level simulation
     - pass
     - pass
   * - timing models against the block
     - 50 of 52 (open: scan ports' setup 1.85 and 2.19 ps apart)
     - 52 of 52
   * - flow against sign-off
     - 9 figures within 0.01 ps
     - 9 figures within 0.01 ps
   * - lock
     - 2 of 2 (C12)
     - 2 of 2 (C12)
   * - bin latency, throughput at LANES 16
     - 8, 392
     - 8, 392
   * - metal-only change
     - not applicable
     - not applicable
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - runs
     - S13 on 7a89c49, and its ``--release`` run on S13's layout (PASS)
     - S14 on 0dc13e4, and its ``--release`` run on S14's layout (PASS)

Closed and open
---------------

Closed:

- Specification, interface, integration notes and review table (doc/),
  with every review finding's covering test or run named and its state.
- Reference model, generated cases and the self-checking testbench, passing
  in sign-off's bench, coverage and mutant checks. The bench also passes at
  LANES 4 and 8, and a four-state run holds every control output known after
  a minimum reset.
- The whole RTL at full size, last changed at 6a46d45 for the repeated
  feature reads.
- Power recovery for release 1.1: 87.8 mW against the project's goal of
  98.0 mW and 1.0's 105.8 mW, with the breakdown by group and unit before
  and after in runs/power_recovery.rst and doc/integration.rst (Power).
- The feature origin setting as release 1.2.1, a metal-only change: the
  change set and its review rows E1 to E10 (doc/specification.rst Metal-only
  change, doc/interface.rst Registers, doc/integration.rst Feature origin
  setting, doc/design_review.rst), the model and the bench cases at both
  values, the patch on 1.2's routed DEF by spare group (eco/patch.py), the
  routing of the changed nets alone, the comparison of every mask and net
  with 1.2's (``make eco-checks``), the change's own sign-off configuration
  with a [frozen] table, and the whole run S10 (runs/feature_origin.rst).
- The compact derivative, compact 1.0: its outline derived from the
  measured unit areas of 1.2.1 (``make unit-area``), the floorplan, pin, grid,
  slice, spare and floorplan-check scripts taking the outline and regions
  from settings (flow/config.mk gives 1.2's layout back byte for byte,
  flow/config_compact.mk the derivative's), the trials CT1 to CT8 judged at
  placement and global route (``make paths-place``, ``make paths-grt``), a
  timing ECO stage on the routed database, its own sign-off configuration
  and pending row, its views in views/compact, review rows C1 to C12, and
  the whole runs S11 and S12 (runs/compact_outline.rst). CI builds it beside the
  specified block.
- From a later reading of 1.2.1 (review rows E11 to E15): the change's
  equivalence check seen failing on a wrong unit (``make eco-equiv-fault``),
  the eco_* cases run in the four-state simulator, with the clock reads and
  at LANES 4 and 8 (``make eco-four-state``, ``eco-read-clocks``, ``eco-lanes``),
  the hold shift at SS and TT traced to coupling on the clk_cfg root, one
  DEF reader for six scripts, and the three surviving mutants explained.
- The 1.6 GHz grade, compact-fast 1.0 and 1.0.1: clk_core at 625 ps with
  the change set of fast/feature_write_stage.patch and
  fast/motion_bank_stage.patch, the trials FT1 to FT11 judged by endpoint
  group at placement, global route and after routing, setup and hold
  margins met at every corner, the 102.8 mW power goal met, the timing
  models within 1 ps of the block on all 52 figures (1.0.1, review row
  G12), a unit bench of the feature store from the first edge that the
  rules allow (G9), the grade's runs at LANES 4 and 8, in four states and
  on its routed netlist, port traces of the surviving mutants, the input
  port resize shown at work (G15), an account of the hold buffers, and the
  whole runs S13 and S14 with their release runs (runs/compact_fast.rst,
  runs/compact_fast_1_0_1.rst).
- Spare cells for release 1.2: the plan in the specification (Spare
  cells), the flow stage (flow/spares.tcl), the check on every placed and
  final layout (``make spares-check``, in CI, with tests on bad inputs), the
  picture (``make spares-picture``), how a metal-only change is asked for
  (doc/integration.rst, Metal-only changes), and release 1.2 with every
  target of 1.1 kept (runs/spare_cells.rst).
- Scan (16 chains stitched by location, starting and ending on clk_core,
  lockup latches, a buffered scan_en, a buffer on every scan_out), clock
  trees (clk_cfg balanced to clk_core in LVT, SRAM clocks early), detailed
  routing, fill and GDS, all rebuilt by ``make signoff``.
- The clock pin skew: 20 ps either way, derived in the specification (Pin
  skew) and in both modes' constraints; every crossing is register to
  register.
- The whole sign-off run in both modes and all corners, with the project's
  own checks: scan shift simulation, four-state reset simulation, output
  port drivers, utilization, SLVT share, chain lengths, lane slices in the
  routed database, SRAM clock arrivals, router violations, the flow's
  routed figures against sign-off's, and the timing models against the
  block.
- The views for the SoC (``make views``): merged GDS with fill, LEF abstract,
  Liberty at SS and FF, netlist, SPEF for each corner and an SDC for each
  mode. doc/integration.rst (Hand-off views) says where each comes from.
  The abstract and the two models are committed in views/ (84 kB and
  1.4 MB each), because the SoC team reads them most and they are small;
  sign-off's rebuilt check shows them equal to the ones built from the
  signed layout. The GDS, netlist and SPEF (about 100 MB each) stay in the
  build folder.

Open:

- The die-area goal and utilization: 117,580 um2 against 80,700 um2, 42.1%
  against 62% (signoff/pending). The upright 2048x39 banks set the die
  height of 171.45 um at 4:1; turned, none of their 368 pins has access,
  with the kit's vias or with a via of our own. The aspect ratio, the macros
  and the cell count are kept.
- The NPU must cancel inferences requested before a reset of the block
  alone (R17), and its software must set FEATURE_ORIGIN to the convention
  that its network was trained with (R20); a 1.2 part has the centre only.
  Both are integration rules that the SoC team must confirm.
- Release 1.2.1's three new flops are outside the scan chains, so at most
  140 stuck-at faults (0.034%) lose scan access (E9). Two hand mutants of
  the new logic, the reset of the pass-gated register removed or set to 1,
  survive the bench, because no port can see them (E8).
- Seven masks change in 1.2.1. Keeping the old wiring of the nets that only
  gain a load, and adding a branch, would leave M4 and V3 untouched, but the
  router routes a changed net whole.
- Three mutants survive sign-off's draw in S10, as in S9 and S8, and none
  can be seen at the ports: each mutated copy's outputs, traced on every
  clock edge of all twelve runs, equal the original's (review row E14).
  Two of them (a feature macro's gate enable stuck at 1, the feature
  store's written flag set in every cycle) change power alone and fail
  ``make read-clocks``; box_prop.sv:146 (the identity captured on every edge)
  differs only after a reset during a track word.
- Power classes left as they are (runs/power_recovery.rst): the lanes'
  register clock pins (their input is valid in 87% of the workload's
  cycles), repair buffers (3.5 mW), hold buffers (0.8 mW), the motion
  accumulator, and threshold voltage, since the standard cells leak only
  0.03 mW at TT.
- clk_cfg's port registers are clocked 55.5 ps after clk_core's at SS and
  10.0 ps after them at FF on average in S10 (sign-off's port skew means). In
  S8 the mean of all registers stood 67.7 and 13.7 ps apart. The delay
  chain balances the mean of both corners, and the register crossings
  carry the rest with positive slack at every corner (R24).
- The margins of releases 1.2 and 1.2.1 rest on one draw of the clock
  tree. Layouts that differ only in how the spares enter moved setup at SS
  between +4.2 and +9.4 ps and port register skew between 30.4 and 39.5 ps
  (R38). The release's +8.7 ps setup, +8.8 ps hold at FF (0.8 ps above the
  bar) and 30.4 ps of port skew (limit 33.9) all pass, with less room than
  1.1's.
- The spare flops are ungated, and a change that needs a clock gate, a port
  or a memory needs a new layout (R41).
- Hold in shift mode is not compared between the flow and sign-off: with
  scan_en held high the open timer passes no clock through the clock gates.
- The scan shift simulation is zero-delay; shift timing rests on sign-off's
  shift mode. The SRAM timing views are typical only, so paths through the
  macros, power and IR drop are estimates.
- ``signoff run --release`` fails on 1.2.1 on the die-area goal alone, the
  item that S10 carries as open (Release runs above).
- Compact 1.0's open items: its outline is 1.48:1, not the specification's
  4:1 (by design, floorplan_check.compact.outline); its spares are 83
  groups, 1.7% of the cell area against about 2%; its lock check counts two
  items, because sign-off counts the limits item only for a configuration
  named like a locked limits file (C12); the motion banks' SRAM clock gates
  got a good tree net in CT4 to CT8 but not in CT2, so the climb can still
  jump on another tree (C8); its margins, like 1.2's, rest on one draw of
  the tree; and its SRAM views, like 1.2's, are typical only.

- Compact-fast 1.0.1's open items: spares at 1.8% of the cell area, since
  more cells in each group met timing but moved the placement and put power
  over the goal (G10); the tree's size follows the placement, and a bound
  that would balance the port registers alone does not exist in the tree
  builder (G13); four mutants of sign-off's run survive, since its design
  check refuses a bench that binds into a unit, three of them shown equal
  at the ports on every edge of the twelve runs and two caught by the
  feature clock monitor, one by the displacement read monitor (G11); the
  motion gates' branches start on far tree nets (G8); the input paths'
  128 to 266 ps of hold slack in FT9b was not traced (G15); the hold
  buffers' account points at padding past the aim and the scan order, and
  no layout was built with either fix; the outline and the lock check as
  for compact 1.0.

Continuous integration
----------------------

CI runs .ci/run, which installs make, bc, pip, numpy and pytest and calls
``make check``. It runs the unit tests (which include the four-state reset
simulation and the scripts' tests on bad inputs), checks the committed
cases against the generator, checks the output port drivers of the
synthesized netlist, and runs the bench with coverage and mutants through
the sign-off command, the bench in the four-state simulator and at LANES 4
and 8, and the feature macros' clock count against the reads that need an
access. It then runs synthesis and placement at full size, the early
sign-off on the placed design, the floorplan, chain, slice, Vt and spare
cell checks, the equivalence checks of the synthesized and placed netlists,
the clock trees, routing, fill and GDS with the routed timing of every
corner and mode, the sign-off command's placement, macros, grid, routing,
slack and electrical checks on the final design, the project's checks again
on it (router violations, SRAM clock arrivals, slices, chains, Vt share,
spare cells, floorplan), and the scan shift simulation.

Then it builds release 1.2.1 on that layout: the patched copy's bench with
coverage and mutants through the sign-off command (``make eco-bench``), the
patch, the routing of the changed nets, the GDS and the routed timing of
every corner and mode (``make eco``), the mask and net comparison with 1.2
and the chain, slice, Vt, spare and floorplan checks on the patched layout
(``make eco-checks``), and the equivalence check of its netlist against the
patched RTL (``make eco-equiv``), with the change's cases in the four-state
simulator, with the clock reads and at LANES 4 and 8, and the equivalence
check seen failing on a wrong unit (``make eco-equiv-fault``).

Beside all of that, in build/compact with 4 threads of its own, it builds
the compact derivative (``make compact-check``): the patched copy and its
synthesis, placement, the early sign-off, the floorplan, chain, slice, Vt
and spare checks, the paths to watch at placement and global route, routing
with the ECO stage, fill and GDS, and the routed checks with the floorplan
check. A router violation or a negative slack that signoff/pending does not
list fails it. In build/fast, with 4 threads too, it builds the 1.6 GHz
grade (``make fast-check``): the grade's RTL copy, its bench with coverage
and mutants through the sign-off command, its own runs (the displacement
read monitor and its fault, the port traces of the surviving mutants, the
feature clock monitor, the feature store's unit bench and its four faulty
copies, LANES 4 and 8, four states), its synthesis at 625 ps,
placement, the early sign-off, the placed checks, routing with the ECO
stage and SLVT recovery, fill and GDS, and the routed checks with the SRAM
clock windows and the floorplan check, and the gate-level runs on its
routed netlist with their fault. ``make check`` prints the four final DEF
hashes and ends with ``check: N passed, N failed in N s``.

CI on clean clones:

============ ================== ================== ====================================================
commit       release            steps passed       wall time and final DEFs
============ ================== ================== ====================================================
02429e3      compact-fast 1.0.1 26 of 26           32 minutes 13 seconds, empty HOME; the same four DEFs (fast-check 17 of 17)
0dc13e4      compact-fast 1.0.1 26 of 26           39 minutes 28 seconds, empty HOME, beside S14; DEFs of 1.2, 1.2.1, compact 1.0 and compact-fast 1.0.1 as above (fast-check 17 of 17)
8018b80      compact-fast 1.0   26 of 26           42 minutes 27 seconds, empty HOME, beside the release run; the same four DEFs
7a89c49      compact-fast 1.0   26 of 26           38 minutes 44 seconds, empty HOME, beside S13; DEFs of 1.2, 1.2.1, compact 1.0 and compact-fast 1.0 as above
d0c5176      compact 1.0        25 of 25           38 minutes 45 seconds, empty HOME, beside S12; DEFs of 1.2, 1.2.1 and compact 1.0 as above
3a40486      1.2.1              20 of 20           32 minutes 43 seconds; base and patched DEFs S10's
352a826      1.2                16 of 16           23 minutes 34 seconds; DEF S9's
e104488      1.1                16 of 16           26 minutes 10 seconds
fb7359a      1.0                15 of 15           20 minutes 23 seconds
============ ================== ================== ====================================================

The 25 steps of d0c5176 are the specified block's 24 and the derivative's
``compact-check`` (9 of 9). The 1.2.1 steps add about 11 minutes to 1.2's.

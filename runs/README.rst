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
======================= ========= ============ ========= ========== ======= ========== =========== =======================

Records: lane_trial.rst, turned_macro_trial.rst, synth_first.rst,
place_first.rst (P1 to P3), place_scan.rst (P4 to P10), route_trial.rst
(C1 to C4, R1 and R2), signoff_first.rst (S1), signoff_second.rst (S2 to S5),
turned_via_trial.rst, signoff_sixth.rst (F1 to F4, S6, S7 and the release run),
power_recovery.rst (F5, T1, B1, B2, F6 and S8), spare_cells.rst (SP1 to
SP6 and S9), feature_origin.rst (EC1 to EC4 and S10), compact_outline.rst
(CT1 to CT10, S11 and S12, the compact derivative).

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
======================================= ==================================================================

The CT runs are the compact derivative's, timed like the F runs. Their
TNS column is 0 where setup was met and n/a where it was not read.

"working" marks a run on RTL or scripts that were not committed as they
stood. The first-synthesis slack is synthesis's own timer with ideal clocks
and no wires. P1 (-323 ps, RTL before the first fixes) kept no TNS.

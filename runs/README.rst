Runs
====

Each run that decided something has a record beside this table. Timing is
at SS with 20 ps of setup uncertainty and the 5% derates, with ideal clocks
before the clock tree. Hold, overflow and router violations stay empty until
a run reaches the clock tree and routing.

======================= ========= ============ ========= ========== ======= ========== =========== =======================
run                     RTL       stage        WNS (ps)  TNS (ps)   hold    overflow   DRC count   area
======================= ========= ============ ========= ========== ======= ========== =========== =======================
lane trial              working   synthesis    -9.4      n/a        n/a     n/a        n/a         1,365 cells, one lane
lane trial, fixed       working   synthesis    -0.9      n/a        n/a     n/a        n/a         1,254 cells, one lane
turned-macro trial      working   routing      n/a       n/a        n/a     0          796         motion_acc alone
upright control         working   routing      n/a       n/a        n/a     0          0           motion_acc alone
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
======================= ========= ============ ========= ========== ======= ========== =========== =======================

Records: lane_trial.rst, turned_macro_trial.rst, synth_first.rst,
place_first.rst (P1 to P3), place_scan.rst (P4 to P10).

"working" marks a run on RTL or scripts that were not committed as they
stood. The first-synthesis slack is synthesis's own timer with ideal clocks
and no wires. P1 (-323 ps, RTL before the first fixes) kept no TNS.

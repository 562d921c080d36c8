Power recovery and release 1.1
==============================

Release 1.0 drew 105.8 mW an instance on the workload (S6, S7). This record
gives the breakdown of that figure, the classes that it showed, the flow
runs that judged each fix on the workload's activity, and the whole run of
release 1.1. Every breakdown below is ``make power-report`` on the named
run's sign-off power table (TT, test=workload), with the register clock pins
split off by a second analysis in the open timer. Each reconciles with
sign-off's power_mw to 0.01 mW.

.. image:: power_recovery.png

Release 1.0
-----------

Sign-off power table of S7 (the same final DEF as S6), in mW.

=================== ====== ======== ========= ======= ======= =========
Group               Cells  Internal Switching Leakage Total   Share (%)
=================== ====== ======== ========= ======= ======= =========
clock tree buffers    2322    6.815     8.363   0.005  15.183      14.3
clock gates           1519    1.779     1.079   0.004   2.863       2.7
register clock pins  11493   11.780     0.000   0.000  11.780      11.1
register data        11493    0.886     2.617   0.008   3.512       3.3
combinational logic  29968    4.436     5.538   0.014   9.988       9.4
repair buffers        4141    0.589     2.737   0.003   3.330       3.1
hold buffers          6640    0.569     0.178   0.001   0.748       0.7
port buffers           474    0.019     0.063   0.000   0.082       0.1
SRAM (Liberty)          14   17.420     0.119   1.805  19.344      18.3
SRAM estimates          14        -         -       -  39.000      36.9
total                        44.294    20.695   1.840 105.829     100.0
=================== ====== ======== ========= ======= ======= =========

============= ===== ========= ======= ======= ============= ====== ================
Unit          Cells Registers Dynamic Leakage SRAM estimate Total  Edges blocked (%)
============= ===== ========= ======= ======= ============= ====== ================
box_prop       5665      1474   1.202   0.003         0.000  1.205             98.3
cfg_regs        998       177   0.322   0.000         0.000  0.322              0.5
feature_store  8195      1865  19.489   1.035        24.000 44.525             58.9
lanes         24602      3952  31.217   0.019         0.000 31.235             19.2
motion_acc     2891       514   4.279   0.517        12.000 16.796             25.5
reset_sync        8         3   0.005   0.000         0.000  0.005              0.0
roi_out        3943       939   3.686   0.131         1.500  5.317             60.2
roi_sampler    7746      2140   3.945   0.004         0.000  3.950             79.3
scheduler       860       133   0.339   0.001         0.000  0.339             27.8
track_table    1343       296   0.384   0.130         1.500  2.014             73.5
top             320         0   0.120   0.000         0.000  0.121                -
============= ===== ========= ======= ======= ============= ====== ================

Leakage is 1.84 mW, and 1.805 mW of it is the SRAMs'. The clock network
(tree, gates and register clock pins) takes 29.8 mW, 63% of the standard
cells' 47.5 mW.

SRAM reads that repeat
----------------------

The eight feature macros drew 14.4 mW of Liberty power. Their clock pin
costs 1.345 pJ an edge, and they were clocked on 41 to 49% of the cycles,
which is every read. A probe on test=workload showed that 81.3% of these
reads ask for the same {half, index} as the bank's previous read, because
both groups of a point read the same words and neighbouring points share
corners. The sampler now registers a repeat flag for each bank beside the
address, and the feature store keeps the macro's clock closed on a repeat
and uses the word that the macro holds, unless the macro was written or
reset since its last read (doc/specification.rst, Feature store).

The bench, the four-state runs, xreset and the equivalence check pass on
the new RTL, and sign-off's mutants check passed with three survivors. One
is the known box_prop.sv:146. The other two change power alone (a feature
macro's gate enable stuck at 1, the written flag set in every cycle). The
new check ``make read-clocks`` counts every feature macro's clock edges on
test=workload and test=reload against the accesses that the rule needs,
and fails on both. The new bench case reload ends each pass on the box
that the next pass starts with, across a map load, and fails a store that
ignores the written flag.

Flow run F5 (this RTL, 1.0's scripts): SRAM Liberty power fell from 19.34
to 8.10 mW, and the total to 96.1 mW. Its layout missed timing at the motion
port registers (setup -1.65 ps at SS, hold -3.43 ps at FF), which came from
the new placement and not from the change.

Clock gates and the tree behind them
------------------------------------

Synthesis had given 1,505 ICGx1 register gates of at most eight registers
(seven on 1,150 of them), and the tree builder put a buffer behind 1,344 of
them, since an ICGx1 did not meet its leaf slew aim. Each gate's clock pin
(2.27 fF) loads the tree like four or five register clock pins (0.49 fF),
so the gates loaded the full-rate tree with about 3.4 pF against 0.5 pF of
free registers, and the buffers behind them drew about 5.7 mW more.

- T1, gates as leaves of the tree with no buffer behind them (F5's
  placement): stopped after the tree, with 260 ps of skew and 1,095 ps of
  slew at a register.
- B1, ICGx4 gates of up to 32 registers: 406 gates, 887 tree buffers,
  86.3 mW, setup +7.16 ps at SS and hold +7.93 ps at FF, under the 8 ps that
  this job holds.
- B2, ICGx2 gates of up to 16 registers: 717 gates, 1,064 tree buffers,
  87.8 mW, setup +10.42 ps at SS and hold +9.75 ps at FF.

B2 was taken, because it keeps both margins. It costs 1.4 mW more than B1.
Its tree is 9.87 mW and its gates 1.71 mW, against 15.18 and 2.86 mW in 1.0.
``make final`` on the committed scripts (F6) gave B2's final DEF byte for
byte.

Classes left as they are
------------------------

- Register clock pins, 11.7 mW. Two thirds are the lanes' 3,952 registers.
  The lane input is valid in 87.4% of the workload's cycles, so their gates
  can block only 19% of edges. box_prop already blocks 98%.
- Repair buffers, 3.3 to 3.5 mW. They follow the placement draw (F5 had
  6,229 of them for 5.2 mW). No floorplan change was tried.
- Hold buffers, 0.75 mW (6,640 cells). Their power is under 1%, so chain
  order and Q-to-SI wires were not changed for it.
- Threshold voltage. The standard cells leak 0.03 mW at TT, sign-off's
  power corner, so a swap by slack cannot gain anything that counts here.
- The motion accumulator (514 registers, 25.5% of edges blocked, 4.1 mW of
  dynamic power with its SRAMs' Liberty power) was not changed.

Breakdown of F6
---------------

=================== ====== ======== ========= ======= ======= =========
Group               Cells  Internal Switching Leakage Total   Share (%)
=================== ====== ======== ========= ======= ======= =========
clock tree buffers    1115    4.163     5.705   0.004   9.872      11.2
clock gates            731    1.005     0.699   0.002   1.707       1.9
register clock pins  11505   11.693     0.000   0.000  11.693      13.3
register data        11505    0.872     2.282   0.005   3.159       3.6
combinational logic  30100    4.398     5.478   0.012   9.888      11.3
repair buffers        4524    0.669     2.837   0.003   3.509       4.0
hold buffers          6644    0.595     0.166   0.001   0.762       0.9
port buffers           473    0.017     0.064   0.000   0.081       0.1
SRAM (Liberty)          14    6.169     0.124   1.805   8.098       9.2
SRAM estimates          14        -         -       -  39.000      44.4
total                        29.581    17.354   1.832  87.768     100.0
=================== ====== ======== ========= ======= ======= =========

============= ===== ========= ======= ======= ============= ====== ================
Unit          Cells Registers Dynamic Leakage SRAM estimate Total  Edges blocked (%)
============= ===== ========= ======= ======= ============= ====== ================
box_prop       5406      1474   0.695   0.002         0.000  0.697             98.3
cfg_regs       1187       177   0.278   0.000         0.000  0.278              0.5
feature_store  7948      1873   7.308   1.035        24.000 32.342             58.7
lanes         24406      3952  27.436   0.015         0.000 27.451             19.2
motion_acc     2808       514   4.105   0.517        12.000 16.622             25.5
reset_sync        5         3   0.005   0.000         0.000  0.005              0.0
roi_out        3616       938   3.425   0.130         1.500  5.055             59.7
roi_sampler    7356      2145   2.932   0.003         0.000  2.936             79.1
scheduler       785       133   0.287   0.000         0.000  0.288             39.8
track_table    1298       296   0.359   0.130         1.500  1.989             73.5
top             291         0   0.104   0.000         0.000  0.104                -
============= ===== ========= ======= ======= ============= ====== ================

The edges that the gates block count at the registers, so a repeated feature
read, which leaves a macro's clock closed, does not show in that column.

Gains by class (F6 against 1.0, mW)

==================================== ======= ======= =======
Class                                1.0     F6      change
==================================== ======= ======= =======
SRAM Liberty (repeated reads)         19.344   8.098 -11.246
clock tree buffers (gate size)        15.183   9.872  -5.311
clock gates (gate size)                2.863   1.707  -1.156
everything else                       68.439  68.091  -0.348
total                                105.829  87.768 -18.061
==================================== ======= ======= =======

Whole run S8 and release 1.1
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 469a3c7 with an
empty HOME took 49 minutes 55 seconds with ``SIGNOFF_JOBS=8``. Its final
DEF was F6's, and its power table gave F6's breakdown above to the
microwatt. Lines from its report::

    PASS  slack        36 of 36 items passed, 196 s
    PASS  power        4 of 4 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1962 s
    PASS  mutants      2 of 2 items passed, 2262 s
            note: survivor 9 (all): rtl/clock_gate.sv:15: u_feature_store.g_bank[0].g_half[0].u_sram.u_gate.enable stuck at 1 at pin ENA of u_feature_store.g_bank[0].g_half[0].u_sram.u_gate.u_icg
            note: survivor 94 (control): rtl/box_prop.sv:146: 'state == STATE_WAIT && track_read_data_valid' stuck at 1, in the logic of u_box_prop.identity
            note: survivor 97 (control): rtl/feature_store.sv:181: u_feature_store.reset_local inverted in 'reset_local || write_here', in the logic of u_feature_store.g_bank[3].g_half[0].output_stale
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.1758e+05 (at most 80700) [open: ...]
    SIGNOFF OPEN kingklip_roi (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable in the clone, because the locked copies
lie beside the working repository and not beside the clone; in the working
repository ``signoff run --only lock`` passes on the same files. Survivors 9
and 97 change power alone and fail ``make read-clocks``; survivor 94 is the
one of release 1.0.

=================================== ============= =============
Figure                              1.0 (S6)      1.1 (S8)
=================================== ============= =============
power on the workload (mW)          105.8         87.8
setup at SS, TT, FF (ps)            +5.8, +109.2, +10.4, +108.1,
                                    +145.9        +164.3
hold at SS, TT, FF (ps)             +22.2, +14.7, +24.4, +17.4,
                                    +8.2          +9.8
shift setup at SS (ps)              +631.8        +634.2
port registers from the mean (ps)   21.1          15.5
clock slew at TT (ps)               43            46.0
static IR drop, VDD and VSS         1.85%, 1.55%  1.82%, 1.63%
placed cells                        56,557        55,092
standard cell area (um2)            9,316         9,041
utilization                         42.2%         42.0%
scan chains                         718 to 719    718 to 719
SRAM clock ahead at FF after route  58.1 to 79.4  54.4 to 118.9
mutants, all and control            100%, 95%     96.7%, 90%
=================================== ============= =============

Every target of 1.0 holds, and the power goal of 98 mW passes with
10.2 mW to spare. The die-area goal stays open as in 1.0. The flow's
routed figures equal sign-off's in all 9 compared figures (``make
correlation``) and the models all 52 (``make views-compare``). A run with
``--release`` was not made for 1.1; on 1.0 it failed only on the same
die-area goal.

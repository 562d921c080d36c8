Load order: releases 1.2.2, compact 1.0.1 and compact-fast 1.0.2
=================================================================

Every product took a keyframe field's map or list ahead of the keyframe in
two cases, dropped the loads and stopped every later pass until a reset.
eco/load_order.patch mends both in the patched copy that all three
products are built from, and each product was laid out again from it and
signed off. Release 1.2.1's metal-only change cannot carry the change, so
the specified block is now laid out from the patched copy as well.

Cause and change
----------------

- A map whose first beat is taken on the edge after its keyframe's first
  beat was judged against ``maps_pending``, which takes the keyframe only on
  the next edge (``key_open`` comes from motion_acc's registered
  ``field_open``). The feature store now judges the first beat against
  ``map_expected``, the count or a keyframe that opened on the edge before.
  Lists are judged one edge after their first beat and were right.
- After a pass, ``loads_held`` took ``mv_tvalid`` registered one edge
  before the pass ended, and feat_tready and det_tready opened two edges
  later. A keyframe field raised in between met its waiting map and list
  on the same edge. Loads are now held after every pass until the block has
  taken a field's first beat or has seen an edge with mv_tready high and
  mv_tvalid low (``motion_idle``), and maps and lists are first taken
  three edges after that edge.

The bench's new steps run at the end of eco_requests (lone map one edge
after its keyframe, and a second map back to back), eco_tracks (keyframe
raised six to one edges before the readies reopen, map and list waiting)
and, for the grade with its two idle edges after tlast, fast_map_to_pass.
Sign-off takes at most 12 runs, so they ride on existing runs. Without the
change the three runs fail at 678 and 625 ps (each times out on the pass
that the dropped loads stop); with it they pass. The edges that the steps
place were read from the simulator's log at LANES 16, 8 and 4. The
placements before the readies reopen rest on the pass's measured timing,
not on a documented figure, and move if the pass or output pipeline
changes.

Layout trials
-------------

Each product's first layout from the patched copy, with its release's
settings, missed something, and each trial below added one change. We ran
them in build folders of their own (``make final route-checks`` with the
settings on the command line) and judged them by the routed timing of the
open timer on sign-off's extraction (setup at SS, hold at FF, func mode),
the project's route checks, and sign-off's clocks, slack and power checks
alone (``signoff run ... --only clocks,slack,power``) on a copy of the
configuration that names the trial's files.

==== =========================================== ======= ======= ============ ======== ================================
run  change                                      setup   hold    port skew    power    result
                                                                 SS (ps)      mW
==== =========================================== ======= ======= ============ ======== ================================
LS0  specified, 1.2.1's settings                 +1.96   +8.54   35.7 (1)     n/a      spare 56 um from its group
LS1  LS0, routed ECO (12 ps), global-route       +4.36   +8.89   45.8 (38)    n/a      clocks fail
     hook, spares held
LS2  LS1, routed hold trim (20 ps, 224 removed)  +7.13   +8.89   45.8 (38)    90.69    clocks fail
LS3  LS2, port registers moved alone             +9.51   +8.89   44.2 (24)    n/a      clocks fail, clock slew 77.9 ps
LS4  LS2, clock wires from M5                    +8.29   +9.51   not run      not run  left
LS5  LS2, port leaves hung earlier, then         +11.67  +8.89   28.4 (0)     90.69    clocks, slack, power pass
     registers, at most four to a net
LS6  LS5, scan_in pin buffers                    -9.19   +9.42   not run      not run  a clk_cfg crossing misses
LC0  compact, compact 1.0's settings             -0.23   +10.32  n/a          n/a      bank 2 inputs miss
LC1  LC0, SRAM gate branches, spares held        +10.15  +8.15   22.5 (0)     n/a      clocks, slack pass
LC2  LC1, global-route hook, routed hold trim    +17.38  +9.30   26.4 (0)     97.04    compact 1.0.1
LF0  grade, 1.0.1's settings                     +4.10   +10.54  n/a          n/a      mv_tuser into s0_vectors
LF1  LF0, spares held, routed hold trim          +14.52  +8.95   pass         103.61   power over 102.8
LF2  LF1, trim at any setup (3,773 removed)      +8.41   +8.25   n/a          103.22   power over the goal
LF3  LF1, tree at 40 ps, port clocks (20 ps)     +11.34  +10.44  34.3 (1)     100.70   a clk_cfg crossing register
LF4  LF3, crossing registers count, early        +8.63   +10.44  30.0 (0)     100.80   compact-fast 1.0.2
     leaves delayed by a buffer
==== =========================================== ======= ======= ============ ======== ================================

(port skew: sign-off's worst port register from the mean at SS, and in
brackets the registers over its bar of 5% of the period; LF3's register was
early, the others late. LS5, LC2 and LF4 are the released layouts: release
1.2.2, compact 1.0.1 and compact-fast 1.0.2.)

The specified block
~~~~~~~~~~~~~~~~~~~

LS0's worst paths were the decoder's intake (``mv_tdata[9]`` into
``u_motion_acc.s0_vectors[9]``, +1.96 ps), with three RVT hold buffers on
the path, and sign-off's clocks check failed on one feature intake register
35.7 ps late. The repair on global routes had moved ``spare_r2c10_9`` 56 um
from its group. The routed ECO, the global-route hook and the spares held
FIRM from the tree on (LS1) left the intake at +4.36 ps. Its worst ends
kept 30 to 52 ps of hold at FF behind their hold buffers, which the trim on
global routes had read as needed, so the routed ECO now takes out hold
buffers on paths under 20 ps of setup that hold at FF can spare (LS2,
+7.13 ps).

Sign-off then held 38 of 641 port registers over 33.9 ps, all feature
intake registers up to 45.8 ps late at SS. The tree had left them within
22 ps of the mean after the clock tree step (placement estimate), so
routing added the rest, whole leaves at a time. Moving single registers to
nearby nets (LS3) found no net for 72 of them, since their neighbours were
late too, and one leaf took so many that its slew broke the 60 ps bar.
flow/port_clocks.tcl now hangs such a leaf, by its buffer, on an earlier
net of the same clock source within 30 um, and moves the stragglers at
most four to a net (LS5: 101 registers on 9 leaves, 14 alone). Sign-off's
clocks check passed at 28.4 ps, with clock slew 45.6 ps at TT, and setup
came to +11.67 ps (why it gained on LS2 was not traced). LS4 routed the clock from M5 up; it was not judged at
sign-off once LS5 passed.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

LC0 missed setup by 0.23 ps on motion bank 2's address from the sampler.
Hung on the register tree, motion banks 0 and 2 had climbed to nets near
the root and stood 124 to 127 ps ahead at FF, against 60 to 75 for the
other banks. The grade's SRAM gate branches (a gate beside its macro on a
branch of designed delay) gave LC1 +10.15 ps, and the global-route hook and
the routed hold trim gave LC2 +17.38 ps with hold +9.30 ps. Its port
registers stood within 26.4 ps of the mean without moves, so the compact
settings leave out the port clock step and the scan_in pin buffers.

The 1.6 GHz grade
~~~~~~~~~~~~~~~~~

LF0's worst end was ``mv_tuser[0]`` into ``u_motion_acc.s0_vectors[57]``
(+4.10 ps). The routed hold trim gave LF1 +14.52 ps, but sign-off's power
came to 103.61 mW against the grade's 102.8 mW goal: the tree builder made
1,949 buffers at the 30 ps skew bound (18.90 mW of clock buffers in
``make power-report``). Taking out every hold buffer that hold can spare
(LF2) saved only 0.39 mW and cost setup. A 40 ps bound (LF3) built 1,604
buffers and came to 100.70 mW, and the port clock step brought the port
registers back (256 on leaves hung earlier, 8 alone), but sign-off's port
set also holds registers on the crossings with clk_cfg: one of them,
``u_scheduler.requests[6]``, stood 34.3 ps early against 31.25 ps. LF4
counts those registers as port registers, and gives a leaf whose port
registers all stand early a buffer (BUFx4 LVT) ahead of its loads: 467 port
registers on leaves hung earlier and 15 leaves delayed. Sign-off's clocks
check passed with 30.0 ps at SS against 31.25 ps and clock slew 56.6 ps at
TT; setup came to +8.63 ps, hold +10.44 ps and power 100.80 mW.

LS6 tried the grade's scan_in pin buffers on the 4:1 outline, because
LS5's timing models miss the block by 2.04 ps on the scan ports' setup at
FF (limit 1.65 ps). Put in after the tree with a detailed placement of the
whole design, they moved the layout enough that a path from
``u_scheduler.lists_pending[1]`` (clk_core) to
``u_cfg_regs.lists_pending_cfg[1]`` (clk_cfg) missed setup at SS by
9.19 ps. Release 1.2.2 keeps LS5's layout and its one model miss.

Whole sign-off runs
-------------------

Each run was made in a clean clone beside the locked files, with an empty
HOME, and rebuilt its layout from the commit: the final DEFs equal the
trials' by hash (LS5 8f014830..., LC2 f200a7d3..., LF4 325766ca...).

S16, compact 1.0.1, ``make signoff-compact SIGNOFF_FLAGS=--record`` at
07bcd8b: SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults
and record not applicable), the flow against sign-off PASS (9 figures
within 1.0 ps)::

    PASS  slack        36 of 36 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 1142 s
    PASS  power        4 of 4 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1927 s
    PASS  mutants      2 of 2 items passed, 2386 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=97.038 period_ns=0.678 setup_slack_ns=0.017382 hold_slack_ns=0.009298 ...
    SIGNOFF PASS kingklip_roi_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

S15, release 1.2.2, ``make signoff SIGNOFF_FLAGS=--record`` at 384187e:
SIGNOFF OPEN, 28 checks passed and the goals open on the die area alone,
which signoff/pending lists, as for 1.2.1. The flow against sign-off
passed (9 figures within 1.0 ps), and the target then failed, as it is
written to, on the model comparison (51 of 52)::

    PASS  clocks       16 of 16 items passed, 665 s
    OPEN  goals        2 of 3 items passed, 0 s
    figures: ... power_mw=90.687 period_ns=0.678 setup_slack_ns=0.011675 hold_slack_ns=0.008891 ...
    SIGNOFF OPEN kingklip_roi (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    FAIL scan_ ff setup: model -162.69 ps, block -164.73 ps, +2.04 ps apart (limit 1.65)

S17, compact-fast 1.0.2, ``make signoff-compact-fast SIGNOFF_FLAGS=--record``
at fd4d129: SIGNOFF PASS, 29 checks passed, the flow against sign-off PASS
(9 figures within 1.0 ps) and the model comparison PASS (52 of 52), and the
target exited 0::

    PASS  clocks       16 of 16 items passed, 753 s
    PASS  power        4 of 4 items passed, 1083 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=100.8 period_ns=0.625 setup_slack_ns=0.008633 hold_slack_ns=0.010442 ...
    SIGNOFF PASS kingklip_roi_compact_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    COMPARE MODELS PASS 52 figures within 1 ps or 1%

Its port skew (30.0 ps at SS against 31.25 ps) and clock slew (56.6 ps
against 60 ps at TT) keep little room: the 40 ps tree bound that brought
power under the goal is what the port clock step works against. Mutants
of the control class: 17 of 20 caught, as in 1.0.1.

.. image:: load_order_fast.png

================================ ====================== ====================== ====================== ========================
figure                           1.2.1 (S10)            1.2.2 (S15)            compact 1.0.1 (S16)    compact-fast 1.0.2 (S17)
================================ ====================== ====================== ====================== ========================
setup at SS, TT, FF (ps)         +8.65, +107.2, +162.0  +11.67, +107.15,       +17.38, +113.74,       +8.63, +86.68, +117.50
                                                        +149.47                +158.52
hold at FF, SS, TT (ps)          +8.84, +16.7, +13.2    +8.89, +23.87, +12.23  +9.30, +24.13, +15.06  +10.44, +29.66, +21.00
power on the workload            87.90 mW               90.69 mW               97.04 mW (1.0: 91.87)  100.80 mW (1.0.1: 101.68)
static drop VDD, VSS             1.61%, 1.51%           2.01%, 1.68%           2.10%, 2.21%           2.17%, 2.67%
port register skew at SS         30.4 ps                28.4 ps                26.4 ps (1.0: 20.9)    30.0 ps (bar 31.25)
clock slew at TT                 53.3 ps                45.6 ps                31.0 ps                56.6 ps
spares                           94 groups              94 groups, 26.7 um     83 groups, 23.3 um     93 groups, 23.3 um
utilization                      42.1%                  42.2%                  62.9%                  63.7%
timing models                    52 of 52               51 of 52               52 of 52               52 of 52
================================ ====================== ====================== ====================== ========================

Compact 1.0.1's power is 5.2 mW over compact 1.0's (91.87 mW) and 1.0 mW
under the 98.0 mW goal; the breakdown by group was not made, so the cause
is not traced.

Release runs
------------

Each was made later, at df35657, in a clean clone with an empty HOME that
rebuilt the layout from the commit (final DEFs as above) and then ran the
whole sign-off with ``--release``, which also compares the figures with
the record of the release's run.

Compact 1.0.1, ``make signoff-compact FLOW_THREADS=4
SIGNOFF_FLAGS=--release`` (sign-off 36 min): SIGNOFF PASS, 30 checks
passed, the record 16 of 16 against S16's rows::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kingklip_roi_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    flow against sign-off: PASS, 9 figures within 1.0 ps

Compact-fast 1.0.2, ``make signoff-compact-fast FLOW_THREADS=4
SIGNOFF_FLAGS=--release`` (38 min in all): SIGNOFF PASS, 30 checks passed,
the record 16 of 16 against S17's rows, the model comparison 52 of 52, and
the target exited 0::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kingklip_roi_compact_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    flow against sign-off: PASS, 9 figures within 1.0 ps
    COMPARE MODELS PASS 52 figures within 1 ps or 1%

Not done
--------

- No ``signoff run --release`` was made for release 1.2.2, which release
  1.2.3 replaces (runs/scan_ports.rst).
- The compact derivative's power rise over compact 1.0 (5.2 mW) was not
  broken down by group.
- The bench's load-order placements before the readies reopen rest on the
  pass's measured timing at each LANES.
- Release 1.2.2 keeps one model miss (scan ports' setup at FF, 2.04 ps);
  release 1.2.3 mends it (runs/scan_ports.rst).
- Trial LS4 (clock wires from M5) was not judged at sign-off.

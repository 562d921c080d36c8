Scan ports in the timing models: release 1.2.3
===============================================

Release 1.2.2's timing models missed the block on one of the 52 figures
that ``make views-compare`` judges (within 1 ps or 1%): the scan ports'
setup in func mode at FF, model -162.69 ps against block -164.73 ps,
2.04 ps apart against a limit of 1.65 ps. Release 1.2.3 is a new layout of
the same RTL and floorplan whose models meet the bar on all 52 figures.

Cause
-----

Read in the comparison's reports on 1.2.2's views (``make views
views-compare`` on the final DEF 8f014830..., rebuilt in the working tree
at f8082d8). The worst scan path at FF starts at scan_in[7]. In the block
the port's driving cell takes 7.90 ps into the resistive net from the pin
to its first cell, an INVx2 that the repairs put well inside the core. In
the model the same driving cell takes 10.03 ps into the pin capacitance
(6.84 fF at FF), which lumps that wire in. The setup arc behind the pin
agrees within 0.09 ps (172.72 ps in the model against 172.63 ps in the
block), so the 2.13 ps of the driving cell is the whole miss. It is the
class that the 1.6 GHz grade met in compact-fast 1.0.1 (doc/design_review.rst,
G12) and closed with a buffer beside each scan_in pin.

Change
------

Trial LS6 had put the grade's buffers into the 4:1 layout before global
routing, with a detailed placement of the whole design, and the moved
layout missed setup at SS by 9.19 ps on a clk_core to clk_cfg path
(runs/load_order.rst). The buffers now go in on the routed database, at
the start of the routed ECO stage and before its port clock step, hold
trim and repair (ECO_SCAN_IN_BUFFER in flow/config.mk, flow/route_eco.tcl
and tools/routed_repair.tcl): one BUFx4f LVT beside each of the 16 scan_in
pins, dont_touch with its port net, in an edit session of the router that
places only the new cells and routes only the changed nets. The buffer
procedure is shared with the grade's hook before global routing
(flow/scan_in_buffers.tcl). The compact outline leaves the setting out, so
compact 1.0.1 and compact-fast 1.0.2 rebuilt byte for byte in the working
tree (f200a7d3..., 325766ca...). At 1223a46 the session moved from
flow/route_eco.tcl into tools/routed_repair.tcl, beside the other routed
edit sessions, and the 4:1 layout rebuilt byte for byte (ff82a996...).

Runs
----

==== ============================================ ======= ======= ========== =========================
run  change                                       setup   hold    models     result
                                                  SS (ps) FF (ps)
==== ============================================ ======= ======= ========== =========================
LS5  release 1.2.2                                +11.67  +8.89   51 of 52   scan ports, FF setup 2.04 ps
LS7  LS5, scan_in pin buffers on routed wires     +9.38   +8.89   52 of 52   scan ports, FF setup 0.08 ps
S18  whole sign-off of LS7's commit               +9.38   +8.89   52 of 52   release 1.2.3, OPEN
==== ============================================ ======= ======= ========== =========================

LS7 ran in the working tree at bbb8eb0 (``make final FLOW_THREADS=8``,
then ``make views views-compare``), with the routed timing of the open
timer on sign-off's extraction. Each buffer's origin stands within 1.42 um
of its pin in x and 0.89 um in y (final DEF). The models' scan_in pin capacitance fell from 6.8 fF to 1.2 fF at FF,
and the scan group now compares within 0.15 ps at SS and 0.08 ps at FF.
The route ECO's session read setup +9.03 ps and hold -2.21 ps right after
the buffers' routes, before its repair.

S18, release 1.2.3, ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record``
at fa476cc in a clean clone beside the locked files with an empty HOME
(50 min): final DEF ff82a996..., LS7's by hash. SIGNOFF OPEN, 28 checks
passed and the goals open on the die area alone, which signoff/pending
lists, as for 1.2.1 and 1.2.2; the flow against sign-off passed (9 figures
within 1.0 ps) and the model comparison passed (52 of 52), and the target
exited 0::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  power        4 of 4 items passed, 842 s
    PASS  clocks       16 of 16 items passed, 1036 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  mutants      2 of 2 items passed, 2346 s
    OPEN  goals        2 of 3 items passed, 0 s
    figures: ... power_mw=90.688 period_ns=0.678 setup_slack_ns=0.009382 hold_slack_ns=0.008891 ...
    SIGNOFF OPEN kingklip_roi (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    flow against sign-off: PASS, 9 figures within 1.0 ps
    scan_      ff     setup             -158.85   -158.93      +0.08      497.85      497.93
    COMPARE MODELS PASS 52 figures within 1 ps or 1%

``signoff run signoff/kingklip_roi.toml --release -j 8`` on S18's layout in
the same clone, updated to 5ce9ef5 (S18's record committed; no layout
input changed), 39 min: SIGNOFF FAIL on the die-area goal alone, the item
that S18 carries as open, as for 1.2.1's release run; the record check
matched S18's 16 figures::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.1758e+05 (at most 80700) [open: the upright outline is 685.8 x 171.45 um ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL kingklip_roi (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

.. image:: scan_ports_specified.png

================================ ====================== ======================
figure                           1.2.2 (S15)            1.2.3 (S18)
================================ ====================== ======================
setup at SS, TT, FF (ps)         +11.67, +107.15,       +9.38, +105.58,
                                 +149.47                +149.47
hold at FF, SS, TT (ps)          +8.89, +23.87, +12.23  +8.89, +23.77, +12.17
power on the workload            90.69 mW               90.69 mW
static drop VDD, VSS             2.01%, 1.68%           2.01%, 1.68%
port register skew at SS         28.4 ps                28.4 ps
clock slew at TT                 45.6 ps                46.6 ps
SRAM clock ahead at FF, routed   51.9 to 90.0 ps        51.9 to 90.0 ps
spares                           94 groups, 26.7 um     94 groups, 1,598 cells, 26.7 um
scan chains                      16 of 719 to 720       16 of 719 to 720
lane slices                      3,952 in place         3,952 in place
SLVT share                       0%                     0%
utilization                      42.2%                  42.2%
mutants                          29 of 30, 18 of 20     29 of 30, 18 of 20
timing models                    51 of 52               52 of 52
================================ ====================== ======================

Setup at SS fell by 2.29 ps to +9.38 ps, which keeps the specification's
5 ps margin. The worst path runs from feat_tdata[121] into the feature
store's intake register, not through a scan_in buffer; the port clock
step, hold trim and repair of the routed ECO ran after the buffers and on
a changed database, and their outcome on this path was not traced.

Not done
--------

- One attempt was needed, so no other way (buffers before placement, or a
  change in how the views are written) was tried.
- Setup at SS lost 2.29 ps against 1.2.2 on a path that the buffers do not
  touch; the cause was not traced.

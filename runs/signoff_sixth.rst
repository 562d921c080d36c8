Closure runs and the sixth whole sign-off run
=============================================

Run S5 (signoff_second.rst) ended SIGNOFF OPEN on the scan_out[0] port
buffer, and the project's list held two more misses: the clock pin skew
(R19) and the outline. This record gives each fix at its cause, the flow
runs F1 to F4 that judged them, and the whole run S6, made with ``make
signoff SIGNOFF_FLAGS=--record`` in a clean clone of 75e7780 whose final
DEF was byte for byte the one of F4.

Port buffer of scan_out[0]
--------------------------

S5's electrical check::

    FAIL  electrical   fail port_buffers: scan_out[0] has no buffer or pad

Synthesis gives every scan_out port a BUFx2 of its own on the tie net, and
the floorplan still had all sixteen. The buffer removal that the stock flow
runs ahead of timing-driven global placement took them, since their input
was a constant, and the stitch then joined each chain end straight to its
port. Repair later buffered the fifteen long ones, not scan_out[0]. The
floorplan hook now marks the sixteen buffers fixed, the stitch puts each
chain end through its own and stops if one is missing, and
``make port-drivers`` checks the synthesized netlist for a driver of its
own on every output port (192 bits). S6 passed electrical, 13 of 13.

Clock pin skew
--------------

The specification now derives the skew that an SoC tree between the divider
and the two pins can hold, 20 ps either way (doc/specification.rst, Pin
skew), and both modes' constraints add it to the uncertainty of every path
between the domains (40 ps setup, 28 ps hold). The trial of S5 with this
skew missed setup at SS by 74.8 ps on settings paths that compare INTERVAL
at the scheduler. Settings are now taken by plain clk_core registers and
status by plain clk_cfg registers, so no crossing carries logic. The bench,
coverage, mutants, the four-state runs and both equivalence checks passed
on the changed RTL. In S6, with the skew in the constraints, the crossing
paths keep 128.9 ps of setup at SS (clk_cfg to clk_core) and 14.8 ps of
hold at FF (clk_core to clk_cfg), and slack, crossings and clocks pass.

Outline
-------

A via of our own, whose M4 stub leaves a turned bank across its edge, gave
no pin access on any of the 368 bank pins (turned_via_trial.rst). The banks
stay upright, and the die-area goal of 80,700 um2 stays listed in
signoff/pending with the outline's 117,580 um2.

Margin and its classes
----------------------

The worst 20 setup paths at SS and hold paths at FF of S5 fell into three
classes. Eight of the setup paths were settings crossings with a compare
(INTERVAL into the request counters), closed by the register crossing
above. Eleven were input port paths (feat\_, mv\_) into port registers, and
all twenty hold paths were mv\_ port paths into motion_acc's first stage.

Two causes sat in the clock tree. The clk_cfg delay chain was built of RVT
buffers; it met clk_core at FF and came out 91 ps late at SS after routing
(S5's mean arrivals, 591.5 against 500.5 ps). And the free port registers
scaled less from FF to SS than the gated majority behind RVT clock gates:
54 to 64 ps early at SS and 46 to 56 ps late at FF against the mean, so
hold buffers sized at FF took their setup at SS. Both are LVT now. The
LVT chain halved the gap at SS (48.5 ps in S6, 9.8 ps at FF), and the
crossings carry the rest with their margin. The third cause was in the
flow: its routed repair kept the port references chosen at the clock tree,
which read port hold at FF 6 to 9 ps better than sign-off did.

The runs below time the final layout on the open extraction engine, F2 and
F3 with the router's own timer and F4 with both (setup at SS, hold at FF, in
ps, func mode):

==== ============================================ ======= ======
run  change                                       setup   hold
==== ============================================ ======= ======
F1   new RTL, constraints and scan_out buffers    -47.35  +12.30
F2   chains end on clk_core, clk_cfg chain in LVT +3.58   +9.98
F3   LVT clock gates                              +7.80   +10.38
F4   port buffers at their pins                   +4.52   +8.23
F4   same layout, open timer                      +5.80   +8.22
S6   sign-off, clean clone of F4's commit         +5.80   +8.22
==== ============================================ ======= ======

F1's figure is the flow's own two-corner report after routing; its worst
path was scan_out[15], launched by a clk_cfg flop at the end of chain 15,
which made the port a crossing under the skew. Chains now start and end on
clk_core flops. Over F2 to F4, three flow changes moved setup at SS by up to
4.2 ps and hold at FF by up to 2.2 ps, against up to 20 ps between runs
before, and both stayed positive.

The worst paths of S6 are still the input port class (feat\_tvalid into the
feature store's half registers, mv\_tdata into motion_acc) at SS, with hold
buffers from FF on them, and scan-in paths into lane registers at FF.

Correlation with sign-off
-------------------------

The routed repair now reads its extraction for each corner and reads the
constraints again on it. After routing, ``make final`` extracts the final
DEF on the open engine with the platform's rules and via resistances, and
times it with the open timer in a session for each corner and mode, with
the parasitics read before the constraints. With the router's own timer the
same parasitics gave SS setup 1.3 ps and TT setup 1.7 ps below sign-off's,
because its port references fell on other registers. ``make correlation``
compares the figures (S6, in ps)::

    mode   corner check    flow ps  sign-off ps  difference
    func   FF     hold        8.22         8.22        0.00
    func   FF     setup     145.93       145.93        0.00
    func   SS     hold       22.23        22.23        0.00
    func   SS     setup       5.80         5.80       -0.00
    func   TT     hold       14.69        14.69       -0.00
    func   TT     setup     109.19       109.19        0.00
    shift  FF     setup     656.97       656.97       -0.00
    shift  SS     setup     631.76       631.76        0.00
    shift  TT     setup     647.60       647.60        0.00
    flow against sign-off: PASS, 9 figures within 1.0 ps

Hold in shift mode is not compared. With scan_en held high the open timer
passes no clock through the clock gates, so their registers go untimed in
the flow's report, where sign-off times them.

S6
--

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 75e7780 took
46 minutes 27 seconds with ``-j 8``, the flow, the project's checks and the
views included::

    PASS  lock, rebuilt, size, structure, design, placement, crossings, grid,
          bench, equiv, coverage, electrical (13 of 13), parasitics,
          slack (36 of 36), corners, rtl, lvs, exceptions, constrained,
          clocks, sdc, power, routing, macros, ir, gatesim (22 of 22),
          mutants, drc
    OPEN  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 1.1758e+05 (at most 80700) [open: ...]
    SIGNOFF OPEN kingklip_roi (not signed off): 28 passed; open: goals;
          not applicable: frozen, antenna, levels, faults, record

The one open item is the listed outline goal. runs/signoff.csv holds the
run's figures, and signoff_sixth.png beside this record shows the routed
layout.

=========================== =========== ===========
figure                      S5          S6
=========================== =========== ===========
setup at SS / TT / FF (ps)  +10.2 /     +5.80 /
                            +88.1 /     +109.19 /
                            +124.6      +145.93
hold at SS / TT / FF (ps)   +18.8 /     +22.23 /
                            +16.7 /     +14.69 /
                            +3.8        +8.22
shift setup at SS (ps)      +632.8      +631.76
crossings under 20 ps skew  not timed   setup +128.9, hold +14.8
port register skew (ps)     18.4        21.1
clk_cfg against clk_core,   591.5 /     460.4 /
mean at SS (ps)             500.5       411.9
IR drop VDD / VSS           1.78% /     1.85% /
                            1.70%       1.55%
power (mW)                  109.1       105.8
placed cells                61,185      56,557
utilization                 42.5%       42.2%
judged DRC rules broken     0           0
verdict                     OPEN        OPEN
                            (port       (die-area
                            buffer)     goal)
=========================== =========== ===========

The 16 chains hold 718 or 719 flops each, and only chain 15 changes clock,
through two lockup latches.

S7 and the release run
----------------------

After the documents of S6 were committed, fb7359a (tagged 1.0) was cloned
afresh and built as a new user would, with an empty HOME:

- ``.ci/run`` (``make check``) passed 15 of 15 steps in 20 minutes 23
  seconds. Its final DEF was byte for byte the one of S6.
- ``make views views-compare`` in that clone took 1 minute 19 seconds. The
  LEF abstract and both models equalled the committed ones, and the 52
  model figures agreed within 1 ps or 1%.
- ``make signoff`` in a second clone took 47 minutes 26 seconds (run S7).
  Its final DEF was again the one of S6::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF OPEN kingklip_roi (not signed off): 29 passed; open: goals;
            not applicable: frozen, antenna, levels, faults
      flow against sign-off: PASS, 9 figures within 1.0 ps

  The record check compared S7's figures with S6's runs/signoff.csv.

Then ``signoff run signoff/kingklip_roi.toml --release`` ran once on S7's
layout (38 minutes with ``-j 8``). The release bars allow nothing open, so
the listed goal fails there::

    FAIL  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 1.1758e+05 (at most 80700) [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL kingklip_roi (not signed off): 29 passed; failed: goals;
          not applicable: frozen, antenna, levels, faults

Every other check passed in the release run too.

Cleanups
--------

- The stock flow barred the listed cells only in some stages. The
  floorplan, the repair after placement and the routed repair bar them now,
  and the final layout holds no fractional-drive cell outside the fillers
  (the layout of S5 had 3,868, of them 1,489 HB delay cells).
- Channel strap pairs go only into channels too narrow to hold a regular
  M5 pair (the 6 um gaps). IR drop stayed within 3% (1.85% on VDD, 1.55% on
  VSS) and the deck judged no rule broken.
- The SRAM launch delay measures each SRAM once, and insert_buffer no
  longer gets -load_pins_on_diff_nets.
- feature_store and track_table name their input loads_blocked.

Not checked
-----------

- The scan shift simulation is zero-delay, and shift timing rests on
  sign-off's shift mode.
- Paths through the SRAMs, power and IR drop rest on typical-only macro
  views.

Own exit vias for the turned displacement banks
===============================================

The first trial (turned_macro_trial.rst) found no access point on any of the 368
pins of the four fakeram7_2048x39 banks once they were turned R90 and R270. Each pin
is a 24 nm M4 square flush with the bank's long edge, under an M4 obstruction that
covers the bank. Turned, that edge runs east to west and M4 is horizontal. This run
gave the router a via of our own, read as a further LEF beside the bank's, whose M4
pad covers the pin and leaves the bank across its edge as a short north-south stub,
with the V4 cut and the M5 pad outside the bank. The bank's LEF was not changed.

The via
-------

``trials/turned_via/turned_pin_vias.lef`` holds two fixed vias, ``TURNED_PIN_NORTH``
for banks at R270 and ``TURNED_PIN_SOUTH`` for banks at R90. The origin is the pin's
centre. Inside the bank the M4 pad is the pin itself. The rest was sized from the M4,
V4 and M5 rules of the kit's KLayout deck (the grid rules ``M4.AUX.1`` and
``M5.AUX.1`` are switched off in that deck).

====================== =================== ===================================
shape                  size (nm)           rule that sets it
====================== =================== ===================================
M4 inside the bank     24 x 24             the pin, since the obstruction covers
                                           the rest
M4 stub outside        46 wide, 72 long    M4.W.5 (44 in x), M4.W.3 (no 48 or
                                           96 in y), V4.M4.EN.1 (11 each side)
V4 cut                 24 x 24, from 35    V4.W.1, V4.AUX.1
                       outside the edge
M5 pad                 24 x 46, from 24    V4.M5.AUX.2 (as wide as the cut),
                       outside the edge    M5.W.5 (44 in y)
====================== =================== ===================================

What was run
------------

We synthesized ``motion_acc`` alone at the slow corner (RVT and LVT) with its four
``sram_2048x39`` wrappers: 1,822 cells, 520 of them registers. It was laid out in
the stock flow with 4 threads on a 177.12 x 147.42 um die with a 172.8 x 143.1 um
core. The banks stand as two pairs against the core's west edge, the lower bank of
each pair at R270 and the upper at R90, with 14.04 um channels, and every pin centre
lies on an M4 and an M5 track. The grid has M1 and M2 rails, M6 straps, and M5
strap pairs set in gaps of 1 um or more between the pins' M5 tracks, and each bank
joins the M6 straps by stacked vias from its M4 supply pins. The constraints are a
stand-in with 200 ps on every port.

Flow stages ran from floorplan to clock tree. Global routing then stopped at its
pin-access step. To see why, we put the via by hand on all 184 pins of the lower
pair, with 0.3 um of M5 into the channel, and ran the router's checker over the
pair.

Result
------

The router found no access point on any bank pin. The pin-access summary::

    #scanned instances     = 3035
    #access points         = 9863
    #stdCellPinNoAp        = 368

With earlier shapes, marking the vias ``DEFAULT`` or reading their LEF again as a
rule file also left the count at 368. The checker's findings on the hand-placed vias show the reason. Every
via breaks four of the router's M4 rules, and most break a fifth:

=================== ===== ===================================================
marker (M4)         count cause
=================== ===== ===================================================
Short               184   the 46 nm stub meets the bank's obstruction beside
                          the 24 nm pin
Rect Only           184   pin and stub together form a T (RECTONLY)
RightWayOnGridOnly  184   the router refuses wrong-way M4, here the 24 nm
                          column through pin and stub
Width Table         184   the stub is 46 by 72 nm, and M4 allows widths of
                          24, 120, 216, 312 and 408 nm
Metal Spacing       118   the stub lies 48 nm from the end of a bank supply
                          pin, which as wide metal needs 72 nm
=================== ===== ===================================================

One via, at ``g_bank[0]`` pin ``rd_out[5]``::

    violation type: Short
        srcs: net:_0526_ inst:g_bank\[0\].u_sram.u_macro
        bbox = (11.0770, 34.3910) - (11.1230, 34.3930) on Layer M4
    violation type: RightWayOnGridOnly
        srcs: net:_0526_
        bbox = (11.0880, 34.3680) - (11.1120, 34.4640) on Layer M4

Before settling on these sizes we tried other shapes with the hand check, and none
gave access. The kit's 46 x 24 nm landing put just outside the pin also met the
obstruction, was no rectangle with the pin, and was under the minimum area. A 24 nm
strip over the pin and across the edge is a rectangle with the pin and clear of the
obstruction, but the router refused it as wrong-way M4 at every length tried from 36 to
216 nm, and with the bank moved by 3 to 24 nm off the tracks. The deck would refuse it too, since it is 24 nm wide in
x (M4.W.5). The two sets of rules leave no shape. Clear of the obstruction and
rectangular with the pin, the M4 must be exactly 24 nm wide, and at that width it
is wrong-way for the router and too narrow for the deck.

turned_via_trial.png beside this record shows two pins of the lower bank with
their hand-placed vias: the stubs, the M5 wires into the channel, and the bank's
supply pins ending 48 nm below the edge.

=========================== ====================== ======================
figure                      first trial (kit vias) this trial (own vias)
=========================== ====================== ======================
bank pins without access    368 of 368             368 of 368
access points, all pins     12,868                 9,863
hand-placed vias, 184 pins  not run                854 markers on M4
detailed-route violations   796 (368 shorts)       not run
drc and lvs                 not run                not run
=========================== ====================== ======================

Decision
--------

The attempt breaks the first rule of the trial, pin access, so detailed routing and
sign-off were not run. We keep the banks upright, as the first trial decided.

Rerun
-----

From the repository's root, ``make -f tools/via_trial.mk via-trial`` synthesizes,
lays out to the clock tree, places and checks the vias by hand, draws the picture
and then stops at the pin-access step with exit status 2. It writes only to
``/var/cache/kk_via`` (``VIA_BUILD``) and takes about 16 seconds.

Not checked
-----------

- Detailed routing, and sign-off's drc and lvs on a merged GDS. They come after the
  rule that failed, so no GDS was made and no sign-off configuration was written.
- The deck on the via's shapes. It was only read. Note that sign-off's drc on this
  die checks a fifth of its 10 um windows, so it need not see every pin.
- How the router's access search places a via whose cut is off its origin. The
  hand check placed it as drawn, but the search may never have tried it.
- Timing, the grid's drop and check_power_grid beyond pdngen's own connectivity
  report.

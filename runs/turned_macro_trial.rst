Turned displacement SRAMs in the motion column
==============================================

The plan turned the four fakeram7_2048x39 displacement banks a quarter round, so that
their 166.6 um length lies along the 572 x 143 um core. Their 92 signal pins are 24 nm
squares on M4, flush with one long edge, under an M4 obstruction that covers the whole
macro. Turned, that edge runs east to west, and M4 is horizontal only, so a pin can be
left neither along M4 nor through a via whose M4 pad stays clear of the obstruction.
This run decided whether the router finds legal access anyway.

What was run
------------

We synthesized ``motion_acc`` alone at the slow corner (LVT and RVT), with its four
``sram_2048x39`` wrappers: 1,863 cells, 520 of them registers. It was placed and
routed in the stock flow with 4 threads, with floorplan and grid scripts written for
the trial, on a 177.12 x 147.42 um die whose core (172.8 x 143.1 um) has the height
of the planned core.

- The banks were placed as the plan's motion column: two pairs, the lower macro of
  each pair at R270 (pins up) and the upper at R90 (pins down), so that each pair's
  pins face a 14 um channel.
- Every pin was put on an M4 track and an M5 track, so that the router had its best
  chance of an on-grid via.
- The supply grid was the planned one: M1 and M2 rails, M5, M8 and M9 straps, and a
  macro grid of M6 straps over each bank.

Flow stages ran from floorplan to clock tree. Global routing stopped at its pin-access
step. We then ran pin access again with every supply wire removed, and finally forced
global and detailed routing past the stop to see the violations. As a control, the
same netlist was laid out with the banks upright (pairs at MY and R0, pins facing a
14 um channel between them) on a 136.08 x 174.96 um die.

Result
------

The router found no access point on any of the 368 bank pins, in either turned
orientation, and removing the supply grid changed nothing. The pin-access summary
of the turned column::

    #access points         = 12868
    #stdCellPinNoAp        = 368

Routed regardless, every bank pin ends in a short, because the via pad on M4 lies in
the macro's own obstruction. The spacing markers sit between those pads and the
macro's M4 supply pins. The detailed router's last table::

    Viol/Layer          M4     V5
    Corner Spacing      72      0
    Cut Spacing          0      2
    eolKeepOut           4      0
    EOL                 48      0
    Metal Spacing      302      0
    Short              368      0

The full excerpts of the router's log are in tools/logs/turned_macro_trial.txt, and
turned_macro_trial.png beside this record shows the routed turned column.

=========================== ================= ==================
figure                      turned (R90/R270) upright (MY/R0)
=========================== ================= ==================
bank pins without access    368 of 368        0 of 368
same, supply grid removed   368 of 368        not run
detailed-route violations   796 (368 shorts)  0
signal wire length (um)     42,040            39,573
=========================== ================= ==================

Decision
--------

We keep the banks upright. The die stays 4:1 at the height that they set: 166.6 um of
macro with about a micron to spare above and below give 625 rows (168.75 um), and a
margin of five rows gives a die of 685.8 x 171.45 um. The motion column becomes four
upright banks in two mirrored pairs whose pins face 16 um channels. The first full-size placement on this
outline is 40.3% utilized against the 62% target, and that miss is listed with its
figure, since the outline is the block's contract with the SoC floorplan.

Not checked
-----------

- Timing of the trial was not looked at. Its SDC was a stand-in with the decoder
  budget on the ``mv_`` ports and 200 ps on the internal ports.
- A wider halo was not tried, because the pads collide with the macro's own
  obstruction, not with a neighbour.
- Pins brought out on M5 by a LEF of our own were not tried, because sign-off checks
  the layout against the kit's LEF.

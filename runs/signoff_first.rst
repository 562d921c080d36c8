First whole sign-off run
========================

The sign-off command ran once in full (``signoff run
signoff/kingklip_roi.toml -j 8``) on the final layout of 3cc7b21: the
routed design of route_trial.rst with metal fill and the merged GDS, in
both modes (func, shift) at SS, TT and FF. The flow's final stage and this
run were the first to read a GDS.

Result
------

::

    PASS  size         2 of 2 items passed        note: 44465 of the 156000 cells planned
    FAIL  structure    3 of 6 items passed
            fail latch: 2 latches not listed: scan_lockup_15_0, scan_lockup_15_1
            fail unread_input: 24 unread inputs not listed: cfg_araddr[0], cfg_araddr[1], ...
            fail drivers: 1 nets with drivers that can fight: scan_out[0]
    PASS  crossings    3 of 3 items passed
    PASS  bench, coverage, gatesim (22 of 22), mutants
    PASS  parasitics, electrical, corners
    PASS  slack        36 of 36 items passed
    FAIL  equiv        fail registers: 1 of 11254 registers' next states differ from the
                       synthesised netlist: u_roi_sampler.lane_weights[44]
    FAIL  rtl          the same register against the RTL
    PASS  lvs          7 of 7 items passed
    PASS  exceptions, constrained, sdc
    OPEN  clocks       port_skew/func/SS/clk_core: 35.8 ps (at most 33.9), 18 of 1535 port registers over
    PASS  macros, power, grid, routing
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  drc          3 of 5 items passed, 2373 s
            fail rule/M6.W.2: 345 of 'Max. vertical width of M6 : 640nm' at (444.01, 93.15) ...
            fail rule/V7.M7.EN.1: 81 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
            note: the deck ran on 249 of the die's 1242 windows
    PASS  goals        1 of 1 items passed
    ERROR record       runs/signoff.csv has no row for kingklip_roi
    SIGNOFF FAIL kingklip_roi (not signed off): 23 passed; failed: equiv, rtl,
      structure, drc, record; open: clocks

- Slack: setup +0.27 ps at SS, hold +7.7 ps at FF, and every mode and
  corner non-negative (as in route_trial.rst).
- Power 108 mW on the workload's activity, with the specification's macro
  estimates. Static drop 2.93% on VDD and on VSS (20.5 mV), against 3%.
  The drop rests on estimates, because the macros' power is only what the
  specification states.
- The flow's own drop analysis, with its default sources and power, read
  5.5% and 6.3%. Sign-off's figure is the one that counts.

Causes and fixes
----------------

- drivers, equiv and rtl had one cause. The synthesized netlist held
  scan_out low from a tie cell whose net also fed constant register inputs
  and was named ``scan_out[0]``. The stitch moved the port to the chain's
  end but left the tie net with the port's name, and a netlist written from
  the layout joined the two again, so ``lane_weights[44]``'s constant input
  was driven by the chain. The stitch now renames that net (20eecc7). On a
  trial of the fixed flow in a second checkout, with the same routed
  figures, structure's drivers item and the equiv and rtl checks passed
  (``--only structure,equiv,rtl``).
- latch and unread_input: the two lockup latches of chain 15 and 24 input
  bits that the interface leaves unused are now listed under ``[[allow]]``
  with their reasons (7893120). structure then passed, 7 of 7.
- clocks: the feature bank write words, loaded straight from feat_tdata
  along 300 um of the row, stand 36 ps from the mean arrival. It stays in
  signoff/pending.
- drc: 345 M6 width markers and 81 V7 enclosure markers, in the 249
  windows that the deck sampled, around the top edge of the feature row
  (444, 93) and near (166, 114). Their cause was not read yet. Both stand
  in signoff/pending.
- record: runs/signoff.csv is written by a run with ``--record``, which was
  not made, because the run is to be repeated after these fixes.
- size: the locked limits give 156,000 cells as the planned size, twice the
  specification's 78,000. The design's 44,465 cells pass either way.

signoff_first.png beside this record is the final layout that the run
read, with fill, drawn at 600 pixels by flow/picture.tcl (PICTURE_WIDTH).

Not run again
-------------

The whole run was not repeated after the fixes. Its structure, equiv and
rtl items were rerun on the fixed flow alone, as above.

Placement with scan, lane slices and setup repair
=================================================

These runs added the rest of the placement flow: scan flops swapped in after
the floorplan, the lane slices placed and fenced before global placement,
16 chains stitched after it, and the track table west of the feature row
(place_first.rst). Timing is at SS with ideal clocks, 20 ps of setup
uncertainty and the 5% derates, from the report after detailed placement.
Four threads throughout.

Runs
----

======= ========= ===================================== ========= ========== ======
run     RTL       flow                                  WNS (ps)  TNS (ps)   util
======= ========= ===================================== ========= ========== ======
P4      80d1c5f   scan pins clustered at the west end   -99.1     -3,753     41%
P5      9e5e660   scan pins beside their chains         -41.06    -1,185.67  41.4%
P6      df670c6   as P5                                 -108.48   -24,715    41.5%
P7      d8a15cd   P6, synthesis 60 ps inside the clock  -257.36   -74,293    41.5%
P8      d8a15cd   P6, setup repair after placement      -9.24     -20.56     41.5%
P9      d8a15cd   P7 and P8 together                    +12.82    0          41.5%
P10     6bf4c90   as P9, the flow as committed          +12.82    0          41.4%
======= ========= ===================================== ========= ========== ======

P7 to P9 ran side by side in separate copies of the checkout, each with its
own build folder. P10 repeated P9 on the committed flow and gave the same
figures to the picosecond.

Causes and fixes
----------------

- P4: the pin placer put every scan_out at the south end of the west edge,
  far from the chains' last flops (-99 ps, ``scan_out[2]``). Each
  scan_in[n] and scan_out[n] now share the n-th sixteenth of the west edge.
- P5: three RTL paths were left::

      -41.1 ps  u_box_prop.sample_word -> not_greater_y   13 cells of compare ripple
      -30.2 ps  u_roi_sampler.queue_read -> credits       18 cells
      -21.6 ps  u_roi_out.word_freed -> words_stored

  box_prop's 16-way compare was split over two edges (df670c6).
- P6: the next netlist came out of synthesis with ripple adders at its
  feature-position subtract (``arrival_y_offset -> position_y``, 13 full-adder
  cells, -108 ps) and the returned-word count across the lane band (-108
  ps). Placement repair sizes and buffers but does not restructure an adder,
  and the scan flops (SDFHx1, 151 ps from clock to QN at 11 fF) are slower
  than the plain flops that synthesis timed. The returned words now pass a
  register at the sampler (d8a15cd).
- P7: synthesis aimed 60 ps inside the clock. Alone this made things worse,
  because the worst paths of this netlist were wires (the scheduler's
  pending count, -257 ps, with 100 ps slew buffers between loads 300 um
  apart), which only a repair with placement parasitics sees.
- P8: a setup repair after detailed placement (the flow's post-placement
  repair step: 3,911 buffers inserted, 3,247 removed, 45,569 cells resized)
  took the same netlist as P6 to -9.24 ps.
- P9 and P10: both together met the clock at placement with 12.8 ps in
  hand, against the plan's bar of -34 ps (5% of the period).

P10 in figures
--------------

::

    worst slack max 12.82
    tns max 0.00
    Design area 47685 um^2 41% utilization.

    +12.82 ps  g_lane[5].u_lane.product_vector_one[10] -> corner_sum[15]  (E3 to E4)
    +14.59 ps  g_lane[3].u_lane.input_weights[16] -> product_vector_zero[9] (E2 to E3)

- Synthesis: 44,531 cells, 45,561 um2 with the macros.
- Placed: 67,019 instances, taps, scan flops and repair buffers included.
- Utilization 41.4% of the 115,273 um2 core (cells 8,832 um2, macros
  38,852 um2), listed in signoff/pending.
- Scan: 16 chains of 702 to 703 flops (spread 0.14%), two lockup latches
  (chain 15, from clk_cfg to clk_core and back).
- Lane slices: 3,952 registers in 16 lanes in place and fixed.
- SLVT: 0 cells.
- Early sign-off on the placed DEF: SIGNOFF PARTIAL, with lock, placement
  (taps), exceptions, constrained and sdc passing.
- Equivalence of the synthesized netlist with the RTL: EQUIVALENT, 9 s.

place_scan.png beside this record is the placed P10 design: the motion
column at the west, the track table beside it, the feature row along the
south edge with the lane band above it, and the output buffer in the
north-east corner.

Not checked at this stage: hold (ideal clocks), the clock tree, routing,
and any sign-off check that needs them.

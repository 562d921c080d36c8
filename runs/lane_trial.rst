One-lane trial synthesis at the slow corner
===========================================

The lane products are the tightest logic of the block, so we synthesized one
``roi_lane`` alone before the RTL is frozen and timed each of its stages at
678 ps. The lane takes four Booth-recoded u1.8 weights and four INT8 features,
forms the four products in carry-save form at E3, adds them at E4, accumulates
the bin at E5 and rounds at E6.

What was run
------------

- ``roi_lane`` with ``GROUPS = 2`` (the lane of ``LANES = 16``), mapped at SS,
  0.63 V, 100 C with the same settings as the block's synthesis: LVT and RVT,
  the same barred cells, wire loads from the kit's LEF, register enables turned
  into clock gates, every register kept. One pair of builds also allowed SLVT.
- Clock 678 ps with 20 ps setup uncertainty. Ports at 270 ps, which keeps them
  out of the register-to-register figures.
- Each netlist was built twice: at 678 ps, and at 580 ps and then timed at
  678 ps. Synthesis stops sizing once its own layout estimate meets the clock,
  so a build at the clock shows what sizing left over rather than what the
  structure can reach. The build with margin shows the headroom of each stage.
- Slack is the worst register-to-register path of each stage from the timing
  report. The command lines are in tools/lane_trial.txt.

First result
------------

The first lane kept each product as its own sum and carry at E3 (eight
vectors, three compressor levels after the Booth selection) and left four
levels and the 17-bit adder for E4. Built at 678 ps, E3 to E4 missed::

    Endpoint corner_sum[15]$_DFFE_PP_/D, slack -9.3905, from product_sum[0][6]$_DFFE_PP_/CLK

With margin it was still the tightest stage, at 71 ps against 128 ps and more
for the others. The three low carry bits of each product (12 of the 136 E3
bits) were also zero by construction and were kept as flops.

Fix
---

We moved one compressor level from E4 into E3. The 20 Booth rows of the four
products now pass four levels of 3:2 compressors before the E3 register, which
holds five vectors, and E4 has three levels and the adder. Bits that are zero by
construction (found by propagating which bits can be one through the tree) are
not registered. The bin latency stays at 8 cycles, so the control delay in
``roi_out`` is unchanged and the spare stage within the 12-cycle bound is still
free.

Results
-------

Slack in ps at 678 ps, LVT and RVT:

=========== ============ ============ ============ ============
stage       first, at    final, at    first, with  final, with
            678 ps       678 ps       margin       margin
=========== ============ ============ ============ ============
E2 to E3    +57.6        +0.7         +130.6       +94.3
E3 to E4    -9.4         +5.9         +70.9        +86.3
E4 to E5    +12.0        +8.3         +128.3       +105.3
E5 to E6    +32.9        -0.9         +144.5       +125.1
cells       1,365        1,254        1,455        1,306
registers   310          247          310          247
clock gates 55           44           55           44
=========== ============ ============ ============ ============

With SLVT allowed, the final lane gave the following (cells include the SLVT
ones):

=========== ============ ============
stage       at 678 ps    with margin
=========== ============ ============
E2 to E3    +17.6        +105.1
E3 to E4    -31.9        +88.2
E4 to E5    +18.8        +93.7
E5 to E6    +14.9        +118.4
cells       1,258        1,300
SLVT cells  47 (3.7%)    108 (8.3%)
=========== ============ ============

Decision
--------

- The lane keeps eight stages from E0 to E8, with the rebalanced E3 and E4.
  No spare stage is used.
- The lane needs no SLVT. Without it every stage has at least 86 ps of
  headroom, and SLVT gains at most 11 ps on any stage. This fits the block's
  synthesis, which maps to LVT and RVT only.
- Built exactly at the clock, the lane ends within 1 ps of zero on two
  stages, and the SLVT build at the clock shows -31.9 ps on E3 to E4 in the
  timing report while the synthesis estimate has it met with 13 ps to spare.
  The block's synthesis should therefore aim below 678 ps, or carry a setup
  margin, so that placement starts from the headroom measured here.

Not checked
-----------

- Placement and wires of the lane region, E1 to E2 transport, hold and the
  fast corner were not part of this trial.
- The lane was built alone. In the block the weights and controls of all lanes
  come from one register in the sampler, and their fan-out is timed only there.

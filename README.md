# kingklip-roi

kingklip_roi is the motion-vector-guided detection tracker and ROI-align
engine of a camera SoC, one instance per image sensor between the video
decoder and the NPU. Between full CNN inferences it moves the last
detections with the decoder's motion vectors and pools their keyframe
features again for the NPU. It is a flat ASAP7 block at 1.475 GHz (678 ps)
with 14 SRAM macros: four 2048x39 displacement banks, one 256x128 track
table, eight 256x256 feature banks and a 64x256 output buffer.

![Routed design](runs/route_trial.png)

The block is **not signed off**. It has been taken at full size through
synthesis, placement, clock trees, detailed routing, fill and the GDS merge,
and through one whole sign-off run (runs/signoff_first.rst), which ended
SIGNOFF FAIL with 23 checks passed. Of its misses, the netlist faults are
fixed and rechecked, and two DRC rules, the port register skew and the
figure record stay open. The scan shift simulation is still to come.

## Targets

Figures are from commit 3a19eda (routed run R2 in runs/) unless the row says
otherwise. "sign-off" means the machine's `signoff` command run on the routed
DEF with `--only placement,macros,grid,routing,slack,electrical,clocks`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV | 678 ps | +0.27 ps (sign-off, extracted); +1.42 ps in the flow | R2 |
| hold at SS and FF | met | SS +26.1 ps, FF +7.7 ps (sign-off) | R2 |
| shift mode at 100 MHz | met | setup +610 ps, hold +7.7 ps at FF (sign-off) | R2 |
| router violations, opens, shorts | none | 0, 0, 0 (sign-off routing check) | R2 |
| port registers near the mean clock arrival | 5% of the period (33.9 ps) | 35.8 ps, 18 of 1,535 over (open) | R2 |
| SRAM clock ahead of its launching registers at FF | at least 45 ps | 47.6 to 92.2 ps | R2 |
| utilization | 62% | 41.4% (open, see below) | P10 |
| SLVT share | at most 25% | 0% | R2, `scripts/vt_share.py` |
| scan chains | 16 within 5% | 16 of 702 to 703 flops (0.14%), two lockup latches | R2, `scripts/check_chains` |
| lane slices in place | in the routed database | all 3,952 slice registers in place and fixed | R2, `scripts/check_slices` |
| bin latency | at most 12 cycles | 8 cycles, asserted on every bin of every bench run | bench |
| throughput at LANES 16 | 392 cycles a track | 392 (bench_track_cycles) | bench |
| static IR drop | 3% per rail | 2.93% on VDD and on VSS at 108 mW (sign-off's ir check, an estimate resting on the macro figures) | S1 |
| DRC | no class beyond a stock block's | M6.W.2 (345 markers) and V7.M7.EN.1 (81) in the sampled windows (open) | S1 |
| LVS, crossings, gate-level simulation | pass | pass | S1 |
| port budgets and constraints | locked limits | early sign-off on the placed DEF: sdc, constrained, exceptions pass | P10 |
| equivalence | netlist equals RTL | synthesized and placed netlists proved equal to the RTL (9 s and 13 s) | P10 |
| size | about 78,000 placed cells | 44,531 synthesized cells at LANES 16, the largest legal value; 72,276 after the clock tree | R2 |
| bench | self-checking | 11 runs pass; lines 99.8%, branches 99.4%; mutants 30 of 30 and 19 of 20 in control logic | sign-off bench, coverage and mutants on a clean clone of 71e54e5 |

## Closed and open

Closed:

- Specification, interface and review table (doc/), with every review
  finding's covering test or run named and its state.
- Reference model, generated cases and the self-checking testbench, passing
  in sign-off's bench, coverage and mutant checks. The bench also passes at
  LANES 4 and 8, and a four-state run holds every control output known after
  a minimum reset.
- The whole RTL at full size. The turned-macro trial (no pin access on the
  turned 2048x39 banks, so they stand upright), the one-lane trial
  synthesis, and placement at SS within the plan's -34 ps bar.
- Clock trees (clk_cfg balanced to clk_core, SRAM clocks hung early on the
  register tree) and detailed routing with no router violation. Setup and
  hold pass sign-off's slack check in both modes at SS, TT and FF.

Open:

- Utilization is 41.4% against 62%. The upright 2048x39 banks set the die
  height of 171.45 um at 4:1, so the die is 685.8 x 171.45 um
  (signoff/pending).
- Port registers: 18 of 1,535 sit 35.8 ps from the mean clock arrival
  against 33.9 ps. They are the feature bank write words, loaded straight
  from feat_tdata along the row (signoff/pending).
- DRC: 345 markers of the M6 maximum width and 81 of V7 enclosure, near the
  top edge of the feature row; their cause is not found yet.
- runs/signoff.csv: the whole run is to be repeated with `--record` after
  the fixes. Setup at SS has 0.27 ps in hand.
- The locked limits give 156,000 cells as the planned size, twice the
  specification's 78,000 (the design has 44,465, so nothing fails on it).
- The scan shift simulation through every chain, which needs the routed
  netlist.
- One mutant (box_prop.sv:146, the identity capture condition stuck at 1)
  survives. The track word it captures stays unchanged from the capture to
  the next track fetch, so the mutant changes no output; no test can catch it.

## Building and testing

The test command is

    make check

It runs the unit tests, checks the committed cases against the generator,
runs the bench with coverage and mutants through the sign-off command, the
bench in the four-state simulator and at LANES 4 and 8, synthesis and
placement at full size, the early sign-off on the placed design, the
floorplan, chain, slice and Vt checks, the equivalence checks of the
synthesized and placed netlists, the clock trees and routing, the sign-off
command's placement, macros, grid, routing, slack and electrical checks on
the routed design, and the project's checks again on it. It ends with
`check: N passed, N failed`. On a clean clone of 7893120 it passed all
thirteen steps in 17 minutes 13 seconds.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make signoff` (the whole sign-off run, outside
CI), `make early`, `make checks`, `make routed`, `make
route-checks`, `make equiv`, `make equiv-place`, `make bench-four-state`,
`make lanes`, `make xreset`. A stage is redone
when the content of its inputs changes. Results go to `build/`.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Python 3.11 with
numpy and pytest, and the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, which also says which tool runs
each step.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, four-state reset bench, simulation models of the macros and the clock gate |
| model/ | bit-exact reference model |
| tests/ | case generator, generated cases (tests/cases/), unit tests of the scripts |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | flow settings and the floorplan, pin, power grid, scan and lane slice scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| tools/ | tool-specific scripts and make includes |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and records |

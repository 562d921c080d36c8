# kingklip-roi

kingklip_roi is the motion-vector-guided detection tracker and ROI-align
engine of a camera SoC, one instance per image sensor between the video
decoder and the NPU. Between full CNN inferences it moves the last
detections with the decoder's motion vectors and pools their keyframe
features again for the NPU. It is a flat ASAP7 block at 1.475 GHz (678 ps)
with 14 SRAM macros: four 2048x39 displacement banks, one 256x128 track
table, eight 256x256 feature banks and a 64x256 output buffer.

![Final layout](runs/signoff_sixth.png)

**The block is not signed off.** The whole sign-off run S6, `make signoff`
in a clean clone of 75e7780, ended SIGNOFF OPEN: 28 checks passed and the
only open item is the specification's die-area goal (117,580 um2 against
at most 80,700 um2), listed in signoff/pending with its reasons. Every
other figure below meets its target, except utilization, which follows
from the same outline. Release 1.0 is commit fb7359a (tag `1.0`), which
against 75e7780 changes only documents, records and the pending list's
wording. `make signoff` in a clean clone of fb7359a with an empty HOME
(run S7, 47 minutes 26 seconds) built the same final DEF byte for byte and
ended SIGNOFF OPEN, 29 checks passed, its figures equal to S6's (record 16
of 16). `signoff run signoff/kingklip_roi.toml --release` on that layout
ended SIGNOFF FAIL on the same listed goal, 29 passed. Later commits change
only documents and the first line of the five chain DEF test cases, which
now names their generator (unit tests and cases-check pass).

`make signoff` builds the block from a clean checkout to GDS, runs the
project's own checks, builds the views for the SoC and checks the timing
models against the block, then runs the command in full, in both modes
(func and shift) at SS, TT and FF. There is one level, kingklip_roi, so
this flat run is the whole sign-off and there is no hierarchy to time flat.

Since S5 (runs/signoff_sixth.rst): every path between clk_core and clk_cfg
runs register to register and is timed with 20 ps of pin skew either way
(R19, R21), the scan_out ports keep the buffers that synthesis gives them
(R25), the clock gates and the clk_cfg delay chain are LVT (R23, R24), and
the flow's routed figures equal sign-off's within 0.01 ps in every func
corner and shift setup (R22).

RTL freeze: the RTL was frozen at 6a6c706 after S3 and changed twice since,
for review findings R16 and R18 (a973404) and for R19 (99be6d9, the
register crossings and the LVT clock gate). After freeze an RTL change
needs a reason from a report, a review finding or a failing test. In S6 the
standard cells take 9,316 um2 and the 14 macros 38,852 um2. 62%
utilization at 4:1 would need a core of about 558 x 139.5 um, lower than
the 166.6 um of the upright 2048x39 banks, and turned they have no pin
access with the kit's vias or with a via of our own
(runs/turned_macro_trial.rst, runs/turned_via_trial.rst). So the outline
is the upright fallback: die 685.8 x 171.45 um, core 683.1 x 168.75 um,
42.2% utilized.

## Targets

Figures are from S6 (`make signoff SIGNOFF_FLAGS=--record` in a clean
clone of 75e7780; runs/signoff_sixth.rst, runs/signoff.csv) unless the row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, 5% OCV | 678 ps | SS +5.8 ps, TT +109.2 ps, FF +145.9 ps (sign-off); the flow's routed report reads the same | S6 |
| hold | met | SS +22.2 ps, TT +14.7 ps, FF +8.2 ps (sign-off) | S6 |
| shift mode at 100 MHz | met | setup +631.8 ps at SS, hold +8.2 ps at FF (sign-off) | S6 |
| crossings with 20 ps pin skew | met | setup +128.9 ps at SS, hold +14.8 ps at FF | S6 |
| router violations, opens, shorts | none | 0 (`scripts/router_drc_check.py`), and sign-off's routing check | S6 |
| DRC | no class beyond a stock block's | no judged rule broken in the 249 windows the deck ran on; 90,839 markers in 14 classes that stock blocks break too, which sign-off does not judge | S6 |
| port registers near the mean clock arrival | 5% of the period (33.9 ps) | 21.1 ps | S6 |
| port buffers | every port | every port (sign-off's electrical check); every output port with a driver of its own in the synthesized netlist (`make port-drivers`) | S6 |
| SRAM clock ahead of its launching registers at FF | at least 45 ps | 55.8 to 76.6 ps after the tree, 58.1 to 79.4 ps after routing (`scripts/sram_clock_check.py`) | S6 |
| static IR drop | 3% per rail | 1.85% on VDD (13.0 mV), 1.55% on VSS (sign-off, an estimate resting on the macro figures) | S6 |
| power | 100 to 130 mW expected | 105.8 mW on the workload's activity (sign-off) | S6 |
| die area (locked goal) | at most 80,700 um2 | 117,580 um2 (open, signoff/pending) | S6 |
| utilization | 62% | 42.2% (open, see above) | S6 |
| SLVT share | at most 25% | 0% (`scripts/vt_share.py`) | S6 |
| scan chains | 16 within 5% | 16 of 718 to 719 flops (0.14%), 2 lockup latches (`scripts/check_chains`) | S6 |
| scan shift | every chain intact | all 16 chains shift at their traced length and polarity (make scan-shift) | S6 |
| lane slices in place | in the routed database | all 3,952 slice registers in place and fixed (`scripts/check_slices`) | S6 |
| LVS, crossings, structure, gate-level simulation | pass | pass | S6 |
| equivalence | netlist equals RTL | final netlist against the synthesized netlist and the RTL (sign-off's equiv and rtl); synthesized and placed netlists (the equivalence checks in CI) | S6 |
| timing models against the block | within 1 ps or 1% | 52 of 52 figures (`make views-compare`) | S6 |
| flow against sign-off | within about 1 ps | 9 figures within 0.01 ps; hold in shift mode not compared (`make correlation`) | S6 |
| bin latency | at most 12 cycles | 8 cycles, asserted on every bin of every bench run | bench |
| throughput at LANES 16 | 392 cycles a track | 392 (bench_track_cycles) | S6 |
| size | about 78,000 placed cells (the locked limit of 156,000 is a ceiling) | 43,266 synthesized cells at LANES 16, the largest legal value; 56,557 placed | S6 |
| bench | self-checking | 11 runs pass; lines 99.8%, branches 99.4%; mutants 100%, 95% in control logic | S6 |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (doc/),
  with every review finding's covering test or run named and its state.
- Reference model, generated cases and the self-checking testbench, passing
  in sign-off's bench, coverage and mutant checks. The bench also passes at
  LANES 4 and 8, and a four-state run holds every control output known after
  a minimum reset.
- The whole RTL at full size, frozen at 99be6d9 after the R19 change.
- Scan (16 chains stitched by location, starting and ending on clk_core,
  lockup latches, a buffered scan_en, a buffer on every scan_out), clock
  trees (clk_cfg balanced to clk_core in LVT, SRAM clocks early), detailed
  routing, fill and GDS, all rebuilt by `make signoff`.
- The clock pin skew: 20 ps either way, derived in the specification (Pin
  skew) and in both modes' constraints; every crossing is register to
  register.
- The whole sign-off run in both modes and all corners, with the project's
  own checks: scan shift simulation, four-state reset simulation, output
  port drivers, utilization, SLVT share, chain lengths, lane slices in the
  routed database, SRAM clock arrivals, router violations, the flow's
  routed figures against sign-off's, and the timing models against the
  block.
- The views for the SoC (`make views`): merged GDS with fill, LEF abstract,
  Liberty at SS and FF, netlist, SPEF for each corner and an SDC for each
  mode. doc/integration.rst (Hand-off views) says where each comes from.
  The abstract and the two models are committed in views/ (84 kB and
  1.4 MB each), because the SoC team reads them most and they are small;
  sign-off's rebuilt check shows them equal to the ones built from the
  signed layout. The GDS, netlist and SPEF (about 100 MB each) stay in the
  build folder.

Open:

- The die-area goal and utilization: 117,580 um2 against 80,700 um2, 42.2%
  against 62% (signoff/pending). The upright 2048x39 banks set the die
  height of 171.45 um at 4:1; turned, none of their 368 pins has access,
  with the kit's vias or with a via of our own. The aspect ratio, the macros
  and the cell count are kept.
- The NPU must cancel inferences requested before a reset of the block
  alone (R17), and its network must use the block's feature position
  convention, the cell centre (R20). Both are integration rules that the
  SoC team must confirm.
- One mutant (box_prop.sv:146, the identity capture condition stuck at 1)
  survives. The track word it captures stays unchanged from the capture to
  the next track fetch, so the mutant changes no output; no test can catch it.
- Setup at SS keeps 5.8 ps and hold at FF 8.2 ps in S6. Over the flow runs
  F2 to F4 they moved by at most 4.2 and 2.2 ps. The worst paths at SS are
  input port paths carrying hold buffers sized at FF (R23).
- clk_cfg still arrives 48.5 ps after clk_core at SS (9.8 ps at FF), which
  the register crossings carry (R24).
- Hold in shift mode is not compared between the flow and sign-off: with
  scan_en held high the open timer passes no clock through the clock gates.
- The scan shift simulation is zero-delay; shift timing rests on sign-off's
  shift mode. The SRAM timing views are typical only, so paths through the
  macros, power and IR drop are estimates.

## Building and testing

The test command is

    make check

It runs the unit tests (which include the four-state reset simulation and
the scripts' tests on bad inputs), checks the committed cases against the
generator, checks the output port drivers of the synthesized netlist, runs
the bench with coverage and mutants through the sign-off command, the bench
in the four-state simulator and at LANES 4 and 8, synthesis and placement
at full size, the early sign-off on the placed design, the floorplan,
chain, slice and Vt checks, the equivalence checks of the synthesized and
placed netlists, the clock trees, routing, fill and GDS with the routed
timing of every corner and mode, the sign-off command's placement, macros,
grid, routing, slack and electrical checks on the final design, the
project's checks again on it (router violations, SRAM clock arrivals,
slices, chains, Vt share, floorplan), and the scan shift simulation. A
router violation or a negative slack that signoff/pending does not list
fails it. It ends with `check: N passed, N failed`.

On a clean clone of fb7359a with an empty HOME, `.ci/run` passed all 15
steps in 20 minutes 23 seconds, and its final DEF was the one of S6; `make
views views-compare` then took 1 minute 19 seconds and rebuilt the
committed abstract and models unchanged.

`make signoff` rebuilds everything from a clean checkout, runs the
project's checks, builds the views and compares the timing models with the
block, runs the whole sign-off and then compares the flow's routed figures
with sign-off's (`make correlation`). In the clean clone of 75e7780 it took
46 minutes 27 seconds with `SIGNOFF_JOBS=8` (run S6);
`SIGNOFF_FLAGS=--record` writes runs/signoff.csv. `make views` alone builds
the views under build/views/ from the final layout (about 75 seconds once
the layout exists), and `make views-compare` checks the models. Other
targets: `make synth`, `make port-drivers`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make early`, `make checks`, `make
routed`, `make route-checks`, `make scan-shift`, `make equiv`, `make
equiv-place`, `make bench-four-state`, `make lanes`, `make xreset`. A
stage is redone when the content of its inputs changes. Results go to
`build/`.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA,
Verilator, Python 3.11 with numpy and pytest, and the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst,
which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, four-state reset bench, simulation models of the macros and the clock gate |
| model/ | bit-exact reference model |
| tests/ | case generator, generated cases and test inputs (tests/cases/), unit tests of the scripts |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | flow settings, the floorplan, pin, power grid, scan, lane slice and port buffer scripts, the routed reports and the views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| views/ | the LEF abstract and the SS and FF timing models, written by `make views` |
| tools/ | tool-specific scripts and make includes |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, records and pictures of the layouts |
| trials/ | scripts of the turned-bank trial with an own via (runs/turned_via_trial.rst) |

# kingklip-roi

kingklip_roi is the motion-vector-guided detection tracker and ROI-align
engine of a camera SoC, one instance per image sensor between the video
decoder and the NPU. Between full CNN inferences it moves the last
detections with the decoder's motion vectors and pools their keyframe
features again for the NPU. It is a flat ASAP7 block at 1.475 GHz (678 ps)
with 14 SRAM macros: four 2048x39 displacement banks, one 256x128 track
table, eight 256x256 feature banks and a 64x256 output buffer.

![Final layout](runs/power_recovery.png)

**The block is not signed off.** Release 1.1 is the tag `1.1`. The whole
sign-off run S8, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
469a3c7 with an empty HOME (49 minutes 55 seconds), ended SIGNOFF OPEN: 27
checks passed and the only open item is the specification's die-area goal
(117,580 um2 against at most 80,700 um2), listed in signoff/pending with its
reasons. Every other figure below meets its target, except utilization,
which follows from the same outline. The commits after 469a3c7 up to the
tag change only documents, records, the pending list's wording and
runs/signoff.csv, which S8 wrote. Release 1.1 draws 87.8 mW on the
workload, against 105.8 mW for release 1.0 (commit fb7359a, tag `1.0`, run
S6), with every target and margin of 1.0 kept (runs/power_recovery.rst).

`make signoff` builds the block from a clean checkout to GDS, runs the
project's own checks, builds the views for the SoC and checks the timing
models against the block, then runs the command in full, in both modes
(func and shift) at SS, TT and FF. There is one level, kingklip_roi, so
this flat run is the whole sign-off and there is no hierarchy to time flat.

Since 1.0 (runs/power_recovery.rst): a feature read that repeats the bank's
previous address leaves the macro's clock closed and uses the word the
macro holds (R30), which took the SRAMs' Liberty power from 19.3 to 8.1 mW;
and synthesis infers ICGx2 register gates of up to 16 registers in place of
ICGx1 gates of seven (R31), which took the clock tree and gates from 18.0 to
11.6 mW. `make power-report` gives the breakdown of a run by group and by
unit, and `make read-clocks` checks that the feature macros are clocked only
for the reads that need it (R32).

RTL freeze: the RTL was frozen at 6a6c706 after S3 and changed three times
since, for review findings R16 and R18 (a973404), for R19 (99be6d9, the
register crossings and the LVT clock gate), and for R30 (6a46d45, the
repeated feature reads). After freeze an RTL change needs a reason from a
report, a review finding or a failing test. In S8 the standard cells take
9,041 um2 and the 14 macros 38,852 um2. 62% utilization at 4:1 would need a
core of about 558 x 139.5 um, lower than the 166.6 um of the upright
2048x39 banks, and turned they have no pin access with the kit's vias or
with a via of our own (runs/turned_macro_trial.rst,
runs/turned_via_trial.rst). So the outline is the upright fallback: die
685.8 x 171.45 um, core 683.1 x 168.75 um, 42.0% utilized.

## Targets

Figures are from S8 (`make signoff SIGNOFF_FLAGS=--record` in a clean
clone of 469a3c7; runs/power_recovery.rst, runs/signoff.csv) unless the row
says otherwise. The last column gives release 1.0's figure (S6).

| target | specification | measured (1.1) | run | 1.0 (S6) |
|---|---|---|---|---|
| power on the workload | at most 98.0 mW (the project's goal); 100 to 130 mW expected | 87.8 mW (sign-off, an estimate resting on typical-only SRAM views and the macro figures) | S8 | 105.8 mW |
| clk_core setup, 5% OCV | 678 ps, and at least +5 ps at SS for this release | SS +10.4 ps, TT +108.1 ps, FF +164.3 ps (sign-off); the flow's routed report reads the same | S8 | +5.8, +109.2, +145.9 ps |
| hold | met, and at least +8 ps at FF for this release | SS +24.4 ps, TT +17.4 ps, FF +9.8 ps (sign-off) | S8 | +22.2, +14.7, +8.2 ps |
| shift mode at 100 MHz | met | setup +634.2 ps at SS, hold +9.8 ps at FF (sign-off) | S8 | +631.8, +8.2 ps |
| router violations, opens, shorts | none | 0 (`scripts/router_drc_check.py`), and sign-off's routing check | S8 | 0 |
| DRC | no class beyond a stock block's | no judged rule broken in the 249 windows the deck ran on; 88,803 markers in 14 classes that stock blocks break too, which sign-off does not judge | S8 | as S8 |
| port registers near the mean clock arrival | 5% of the period (33.9 ps) | 15.5 ps | S8 | 21.1 ps |
| clock slew at the registers, TT | at most 60 ps (sign-off's limit) | 46.0 ps | S8 | 43 ps |
| port buffers | every port | every port (sign-off's electrical check); every output port with a driver of its own in the synthesized netlist (`make port-drivers`) | S8 | as S8 |
| SRAM clock ahead of its launching registers at FF | at least 45 ps | 52.7 to 125.0 ps after the tree, 54.4 to 118.9 ps after routing (`scripts/sram_clock_check.py`) | S8 | 58.1 to 79.4 ps |
| static IR drop | 3% per rail | 1.82% on VDD (12.8 mV), 1.63% on VSS (sign-off, an estimate) | S8 | 1.85%, 1.55% |
| die area (locked goal) | at most 80,700 um2 | 117,580 um2 (open, signoff/pending) | S8 | 117,580 um2 |
| utilization | 62% | 42.0% (open, see above) | S8 | 42.2% |
| SLVT share | at most 25% | 0% (`scripts/vt_share.py`) | S8 | 0% |
| scan chains | 16 within 5% | 16 of 718 to 719 flops (0.14%), 2 lockup latches (`scripts/check_chains`) | S8 | as S8 |
| scan shift | every chain intact | all 16 chains shift at their traced length and polarity (make scan-shift) | S8 | as S8 |
| lane slices in place | in the routed database | all 3,952 slice registers in place and fixed (`scripts/check_slices`) | S8 | as S8 |
| LVS, crossings, structure, gate-level simulation | pass | pass | S8 | pass |
| equivalence | netlist equals RTL | final netlist against the synthesized netlist and the RTL (sign-off's equiv and rtl); synthesized and placed netlists (the equivalence checks in CI) | S8 | pass |
| timing models against the block | within 1 ps or 1% | 52 of 52 figures (`make views-compare`) | S8 | 52 of 52 |
| flow against sign-off | within about 1 ps | 9 figures within 0.01 ps; hold in shift mode not compared (`make correlation`) | S8 | 9 within 0.01 ps |
| bin latency | at most 12 cycles | 8 cycles, asserted on every bin of every bench run | bench | 8 |
| throughput at LANES 16 | 392 cycles a track | 392 (bench_track_cycles) | S8 | 392 |
| size | about 78,000 placed cells (the locked limit of 156,000 is a ceiling) | 42,572 synthesized cells at LANES 16, the largest legal value; 55,092 placed | S8 | 43,266; 56,557 |
| bench | self-checking | 12 runs pass; lines 99.8%, branches 99.4%; mutants 96.7%, 90% in control logic (bars 85% and 70%) | S8 | 11 runs; 100%, 95% |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (doc/),
  with every review finding's covering test or run named and its state.
- Reference model, generated cases and the self-checking testbench, passing
  in sign-off's bench, coverage and mutant checks. The bench also passes at
  LANES 4 and 8, and a four-state run holds every control output known after
  a minimum reset.
- The whole RTL at full size, last changed at 6a46d45 for the repeated
  feature reads.
- Power recovery for release 1.1: 87.8 mW against the project's goal of
  98.0 mW and 1.0's 105.8 mW, with the breakdown by group and unit before
  and after in runs/power_recovery.rst and doc/integration.rst (Power).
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

- The die-area goal and utilization: 117,580 um2 against 80,700 um2, 42.0%
  against 62% (signoff/pending). The upright 2048x39 banks set the die
  height of 171.45 um at 4:1; turned, none of their 368 pins has access,
  with the kit's vias or with a via of our own. The aspect ratio, the macros
  and the cell count are kept.
- The NPU must cancel inferences requested before a reset of the block
  alone (R17), and its network must use the block's feature position
  convention, the cell centre (R20). Both are integration rules that the
  SoC team must confirm.
- Three mutants survive sign-off's draw in S8. box_prop.sv:146 (the identity
  capture condition stuck at 1) changes no output, as in 1.0. The other
  two change power alone (a feature macro's gate enable stuck at 1, the
  feature store's written flag set in every cycle); no bench run can see
  them, and `make read-clocks` fails on both.
- Power classes left as they are (runs/power_recovery.rst): the lanes'
  register clock pins (their input is valid in 87% of the workload's
  cycles), repair buffers (3.5 mW), hold buffers (0.8 mW), the motion
  accumulator, and threshold voltage, since the standard cells leak only
  0.03 mW at TT.
- clk_cfg arrives 67.7 ps after clk_core at SS and 13.7 ps after it at FF
  (mean register arrivals in S8; 48.5 and 9.8 ps in 1.0). The delay chain
  balances the mean of both corners, and the register crossings carry the
  rest with positive slack at every corner (R24).
- Hold in shift mode is not compared between the flow and sign-off: with
  scan_en held high the open timer passes no clock through the clock gates.
- The scan shift simulation is zero-delay; shift timing rests on sign-off's
  shift mode. The SRAM timing views are typical only, so paths through the
  macros, power and IR drop are estimates.
- `signoff run --release` was not run on 1.1; on 1.0 it failed only on the
  same die-area goal. In the clean clone of S8 the lock check was not
  applicable, because the locked copies are not beside the clone; in the
  working repository it passes on the same files.

## Building and testing

The test command is

    make check

It runs the unit tests (which include the four-state reset simulation and
the scripts' tests on bad inputs), checks the committed cases against the
generator, checks the output port drivers of the synthesized netlist, runs
the bench with coverage and mutants through the sign-off command, the bench
in the four-state simulator and at LANES 4 and 8, the feature macros' clock
count against the reads that need an access, synthesis and placement
at full size, the early sign-off on the placed design, the floorplan,
chain, slice and Vt checks, the equivalence checks of the synthesized and
placed netlists, the clock trees, routing, fill and GDS with the routed
timing of every corner and mode, the sign-off command's placement, macros,
grid, routing, slack and electrical checks on the final design, the
project's checks again on it (router violations, SRAM clock arrivals,
slices, chains, Vt share, floorplan), and the scan shift simulation. A
router violation or a negative slack that signoff/pending does not list
fails it. It ends with `check: N passed, N failed`.

On a clean clone of e104488 (tag 1.1) with an empty HOME, `.ci/run`
passed all 16 steps in 26 minutes 10 seconds, and its final DEF was the one
of S8. For release 1.0 (fb7359a) it passed 15 steps in 20 minutes 23
seconds; the new step is read-clocks, and the unit tests now include the
power breakdown's and the clock monitor's.

`make signoff` rebuilds everything from a clean checkout, runs the
project's checks, builds the views and compares the timing models with the
block, runs the whole sign-off and then compares the flow's routed figures
with sign-off's (`make correlation`). In the clean clone of 469a3c7 it took
49 minutes 55 seconds with `SIGNOFF_JOBS=8` (run S8);
`SIGNOFF_FLAGS=--record` writes runs/signoff.csv. `make views` alone builds
the views under build/views/ from the final layout (about 75 seconds once
the layout exists), and `make views-compare` checks the models. Other
targets: `make synth`, `make port-drivers`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make early`, `make checks`, `make
routed`, `make route-checks`, `make scan-shift`, `make equiv`, `make
equiv-place`, `make bench-four-state`, `make read-clocks`, `make lanes`,
`make xreset`, and `make power-report`, which breaks sign-off's power of
the last run down by group and unit (about two minutes). A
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

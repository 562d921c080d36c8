# kingklip-roi

kingklip_roi is the motion-vector-guided detection tracker and ROI-align
engine of a camera SoC, one instance per image sensor between the video
decoder and the NPU. Between full CNN inferences it moves the last
detections with the decoder's motion vectors and pools their keyframe
features again for the NPU. It is a flat ASAP7 block at 1.475 GHz (678 ps)
with 14 SRAM macros: four 2048x39 displacement banks, one 256x128 track
table, eight 256x256 feature banks and a 64x256 output buffer.

![Release 1.2.1: spares taken in yellow, rerouted nets by layer](runs/feature_origin.png)

Two products are built here from the same RTL and flow.

- **The specified block, release 1.2.1** (commit e82ec71, run S10), on the
  specification's 4:1 outline. **It is not signed off.** The whole sign-off
  run S10, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
  e82ec71 beside the locked files, with an empty HOME (66 minutes 36
  seconds), ended SIGNOFF OPEN: 29 checks passed, the lock check and the
  frozen check among them, and the only open item is the specification's
  die-area goal (117,580 um2 against at most 80,700 um2), listed in
  signoff/pending with its reasons. Every other figure below meets its
  target, except utilization, which follows from the same outline. Its
  layout, rebuilt by the current scripts, is byte for byte S10's
  (runs/README.rst, final DEF hashes).
- **The compact derivative, compact 1.0** (commit d0c5176, run S12), release
  1.2.1's function on a 340.902 x 230.31 um die, 1.48:1, at 62.9%
  utilization, for an SoC floorplan that can give the block a squarer slot
  (doc/specification.rst and doc/integration.rst, Compact derivative;
  runs/compact_outline.rst). The whole sign-off run S12, `make
  signoff-compact SIGNOFF_FLAGS=--record` in a clean clone of d0c5176
  beside the locked files, with an empty HOME, ended **SIGNOFF PASS**: 29
  checks passed, the die-area goal met at 78,513 um2 and every other locked
  limit met. `signoff run --release` on the same layout also ended SIGNOFF PASS (30 checks, its record check matching S12's figures). Its aspect is not the specification's
  4:1, so the derivative is not signed off against the specification's
  outline whatever the command's verdict (the row
  floorplan_check.compact.outline in signoff/pending), and the specified
  block's die-area item stays open.

Earlier releases: 1.2 is commit 352a826 (run S9), 1.1 is commit e104488
(code of 469a3c7, run S8) and 1.0 is commit fb7359a (run S6). Tags `1.0`
and `1.1` name the same commits in the repository they were made in.

![Compact 1.0: routed layout of run CT8, as S11 rebuilt it](runs/compact_final.png)

Release 1.2.1 adds FEATURE_ORIGIN, a read-write bit that places a feature
position at the centre of its cell (0, the reset value and 1.2's only
convention) or at its corner (1), and ID version 2 (doc/interface.rst,
Registers). It is a metal-only change on release 1.2's routed layout, made
with 22 of 1.2's spare cells in 5 groups and 45 rerouted nets on M1 to M4:
7 masks change (M1, V1, M2, V2, M3, V3, M4) and every other net, cell,
fill cell and mask is 1.2's (runs/feature_origin.rst, doc/specification.rst
Metal-only change). The RTL change is the change set
eco/feature_origin.patch, applied to a copy, so rtl/ and tb/ stay 1.2's and
`make final` still rebuilds 1.2's layout, whose own sign-off is `make
signoff-1.2`. Every target of 1.2 holds on 1.2.1.

Release 1.2 added 94 groups of spare cells (1,598 cells, 186.4 um2, 2.06%
of the standard-cell area) on a grid over every standard-cell area and in
every lane region (runs/spare_cells.rst, doc/integration.rst Metal-only
changes). Release 1.1 recovered power (runs/power_recovery.rst).

`make signoff` rebuilds 1.2's layout from a clean checkout to GDS with its
routed checks, applies the change (patch, routing of the changed nets alone,
GDS), runs the project's checks on the patched layout, builds 1.2.1's views
and compares the timing models with the block, then runs the command in
full under signoff/kingklip_roi_eco.toml, in both modes (func and shift) at
SS, TT and FF. There is one level, kingklip_roi, so this flat run is the
whole sign-off and there is no hierarchy to time flat.

RTL freeze: the RTL was frozen at 6a6c706 after S3 and changed three times
since, for review findings R16 and R18 (a973404), for R19 (99be6d9, the
register crossings and the LVT clock gate), and for R30 (6a46d45, the
repeated feature reads). Release 1.2.1's change set is the fourth, kept
apart in eco/ as a metal-only change asks. In S10 the standard cells take
9,210 um2 (the spares included) and the 14 macros 38,852 um2. 62%
utilization at 4:1 would need a core of about 558 x 139.5 um, lower than
the 166.6 um of the upright 2048x39 banks, and turned they have no pin
access with the kit's vias or with a via of our own
(runs/turned_macro_trial.rst, runs/turned_via_trial.rst). So the outline is
the upright fallback: die 685.8 x 171.45 um, core 683.1 x 168.75 um, 42.1%
utilized.

## Targets

Figures are from S10 (`make signoff SIGNOFF_FLAGS=--record` in a clean
clone of e82ec71; runs/feature_origin.rst, runs/signoff.csv) unless the
row says otherwise. The last column gives release 1.2's figure (S9, commit
352a826).

| target | specification | measured (1.2.1) | run | 1.2 (S9) |
|---|---|---|---|---|
| metal-only change | no cell added, removed, moved or resized; the changed masks as few as the change allows | cells added, removed, resized and moved 0; base layers, pins, outline, ports, clock tree and V4 to M9 unchanged (sign-off's frozen check); 45 nets rerouted; 7 masks changed, M1 V1 M2 V2 M3 V3 M4, the DEF and the GDS agreeing, every other net wired as in 1.2 (`make eco-checks`) | S10 | not applicable |
| spare cells | about 2% of the standard-cell area, a group within about 25 um of every cell, one in each lane region | 94 groups, 1,598 cells, 186.4 um2 (2.06%); largest cell-to-group distance 26.6 um; 22 taken by the change, 1,388 left (`make eco-checks`) | S10 | 94 groups, none taken |
| power on the workload | at most 98.0 mW (the project's goal); 100 to 130 mW expected | 87.9 mW (sign-off, an estimate resting on typical-only SRAM views and the macro figures) | S10 | 87.9 mW |
| clk_core setup, 5% OCV | 678 ps, and at least +5 ps at SS for this release | SS +8.7 ps, TT +107.2 ps, FF +162.0 ps (sign-off); the flow's routed report reads the same | S10 | +8.7, +107.2, +160.8 ps |
| hold | met, and at least +8 ps at FF for this release | SS +16.7 ps, TT +13.2 ps, FF +8.8 ps (sign-off) | S10 | +17.1, +13.5, +8.8 ps |
| the change's new paths | reported at every corner and mode | worst setup +97.1 ps at SS (read data bit 8), worst hold +22.8 ps at FF (read data bit 9); the clk_cfg to clk_core crossing +34.5 ps hold at FF (runs/feature_origin.rst) | EC4, S10's layout | not applicable |
| shift mode at 100 MHz | met | setup +633.2 ps at SS, hold +8.8 ps at FF (sign-off) | S10 | +633.2, +8.8 ps |
| router violations, opens, shorts | none | 0 (the router's report of the changed nets and of the whole layout, `scripts/router_drc_check.py`), and sign-off's routing check | S10 | 0 |
| DRC | no class beyond a stock block's | no judged rule broken in the 249 windows the deck ran on; 88,112 markers in 14 classes that stock blocks break too, which sign-off does not judge | S10 | 88,106 markers, same classes |
| port registers near the mean clock arrival | 5% of the period (33.9 ps) | 30.4 ps | S10 | 30.4 ps |
| clock slew at the registers, TT | at most 60 ps (sign-off's limit) | 53.3 ps | S10 | 53.3 ps |
| port buffers | every port | every port (sign-off's electrical check); every output port with a driver of its own in the synthesized netlist (`make port-drivers`) | S10 | as S10 |
| SRAM clock ahead of its launching registers at FF | at least 45 ps | 50.9 to 89.4 ps after the tree, 52.8 to 90.9 ps after routing (`scripts/sram_clock_check.py`; the tree is 1.2's) | S10 | as S10 |
| static IR drop | 3% per rail | 1.61% on VDD (11.3 mV), 1.51% on VSS (sign-off, an estimate) | S10 | 1.61%, 1.51% |
| die area (locked goal) | at most 80,700 um2 | 117,580 um2 (open, signoff/pending) | S10 | 117,580 um2 |
| utilization | 62% | 42.1% (open, see above) | S10 | 42.1% |
| SLVT share | at most 25% | 0% (`scripts/vt_share.py`) | S10 | 0% |
| scan chains | 16 within 5% | 16 of 718 to 719 flops (0.14%), 2 lockup latches, 94 spare flops off the chains, 3 of them now in the logic (`scripts/check_chains`); at most 0.034% of the stuck-at faults lose scan access | S10 | as S10, no spare taken |
| scan shift | every chain intact | all 16 chains shift at their traced length and polarity through the patched netlist (`make eco-scan-shift`) | S10 | as S10 |
| lane slices in place | in the routed database | all 3,952 slice registers in place and fixed (`scripts/check_slices`) | S10 | as S10 |
| LVS, crossings, structure, gate-level simulation | pass | pass | S10 | pass |
| equivalence | netlist equals RTL | final netlist against the patched copy's synthesis and RTL (sign-off's equiv and rtl); the patched layout's netlist against the patched RTL (`make eco-equiv`, in CI) | S10 | pass |
| timing models against the block | within 1 ps or 1% | 52 of 52 figures for 1.2.1's models (`make eco-views`) | S10 | 52 of 52 |
| flow against sign-off | within about 1 ps | 9 figures within 0.01 ps; hold in shift mode not compared (`make eco-correlation`) | S10 | 9 within 0.01 ps |
| lock | the project's copies equal the locked files | 3 of 3 (sign-off's lock check, the clone beside the locked files) | S10 | 3 of 3 |
| bin latency | at most 12 cycles | 8 cycles, asserted on every bin of every bench run | bench | 8 |
| throughput at LANES 16 | 392 cycles a track | 392 (bench_track_cycles) | S10 | 392 |
| size | about 78,000 placed cells (the locked limit of 156,000 is a ceiling) | 42,659 synthesized cells of the patched copy at LANES 16; 57,072 placed, 1,598 of them spares | S10 | 42,572; 57,072 |
| bench | self-checking | 12 runs of the patched copy pass, new cases for the setting at both values and every 1.2 case at 0; lines 99.8%, branches 99.4%; mutants 96.7%, 90% in control logic (bars 85% and 70%) | S10 | as S10 on 1.2's RTL |

## Compact 1.0 against release 1.2.1

Figures of compact 1.0 are from S12 (`make signoff-compact
SIGNOFF_FLAGS=--record` in a clean clone of d0c5176; runs/compact_outline.rst,
runs/signoff.csv) and the flow's routed report of the same layout (CT10);
those of 1.2.1 are S10's.

| target | specification | compact 1.0 (S12) | 1.2.1 (S10) |
|---|---|---|---|
| outline | 4:1, die at most 80,700 um2 | 340.902 x 230.31 um, 1.48:1 (open by design), 78,513 um2 (goal met) | 685.8 x 171.45 um, 4:1, 117,580 um2 (goal open) |
| utilization | 62% | 63.0% of the 76,978 um2 core | 42.1% (open) |
| clk_core setup at SS, 5% OCV | at least +5 ps | +12.1 ps (sign-off; the flow reads the same) | +8.7 ps |
| hold at FF | at least +8 ps | +9.9 ps (sign-off) | +8.8 ps |
| shift mode at 100 MHz | met | setup +630.4 ps at SS, hold +16.2 ps at FF (flow) | +633.2, +8.8 ps |
| power on the workload | at most 98.0 mW | 91.9 mW (sign-off, an estimate as for 1.2.1) | 87.9 mW |
| static IR drop | 3% per rail | 2.15% on VDD (15.1 mV), 1.96% on VSS (sign-off) | 1.61%, 1.51% |
| SRAM clock ahead at FF | at least 45 ps | 65.1 to 151.3 ps after routing | 52.8 to 90.9 ps |
| port registers near the mean arrival | 33.9 ps | 20.9 ps | 30.4 ps |
| clock slew at the registers, TT | at most 60 ps | 46.6 ps | 53.3 ps |
| scan chains | 16 within 5% | 16 of 719 to 720 flops (0.14%), 83 spare flops off the chains; all 16 shift in the routed netlist | 16 of 718 to 719 |
| lane slices | placed and fixed in each lane region | 3,952 in place after routing; regions 10.42 x 45.09 um, 51.8% filled | 3,952 in place; about 21 x 35 um |
| spare cells | about 2%, within about 25 um of every cell | 83 groups, 1,411 cells, 1.7%; every cell within 23.3 um | 94 groups, 2.06%; 26.6 um |
| SLVT share | at most 25% | 0% | 0% |
| bin latency, throughput | 12 cycles, 392 cycles a track | 8 cycles, 392 | 8, 392 |
| DRC, LVS, equivalence, gate-level simulation | pass | pass; DRC breaks no judged rule (118,632 markers in 12 classes that stock blocks break too) | pass |
| timing models against the block | within 1 ps or 1% | 52 of 52 (views/compact) | 52 of 52 |
| lock | the project's copies equal the locked files | 2 of 2 items (a third, the limits file of the name, is not counted for this name; review row C12) | 3 of 3 |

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
- The feature origin setting as release 1.2.1, a metal-only change: the
  change set and its review rows E1 to E10 (doc/specification.rst Metal-only
  change, doc/interface.rst Registers, doc/integration.rst Feature origin
  setting, doc/design_review.rst), the model and the bench cases at both
  values, the patch on 1.2's routed DEF by spare group (eco/patch.py), the
  routing of the changed nets alone, the comparison of every mask and net
  with 1.2's (`make eco-checks`), the change's own sign-off configuration
  with a [frozen] table, and the whole run S10 (runs/feature_origin.rst).
- The compact derivative, compact 1.0: its outline derived from the
  measured unit areas of 1.2.1 (`make unit-area`), the floorplan, pin, grid,
  slice, spare and floorplan-check scripts taking the outline and regions
  from settings (flow/config.mk gives 1.2's layout back byte for byte,
  flow/config_compact.mk the derivative's), the trials CT1 to CT8 judged at
  placement and global route (`make paths-place`, `make paths-grt`), a
  timing ECO stage on the routed database, its own sign-off configuration
  and pending row, its views in views/compact, review rows C1 to C12, and
  the whole runs S11 and S12 (runs/compact_outline.rst). CI builds it beside the
  specified block.
- From a later reading of 1.2.1 (review rows E11 to E15): the change's
  equivalence check seen failing on a wrong unit (`make eco-equiv-fault`),
  the eco_* cases run in the four-state simulator, with the clock reads and
  at LANES 4 and 8 (`make eco-four-state`, `eco-read-clocks`, `eco-lanes`),
  the hold shift at SS and TT traced to coupling on the clk_cfg root, one
  DEF reader for six scripts, and the three surviving mutants explained.
- Spare cells for release 1.2: the plan in the specification (Spare
  cells), the flow stage (flow/spares.tcl), the check on every placed and
  final layout (`make spares-check`, in CI, with tests on bad inputs), the
  picture (`make spares-picture`), how a metal-only change is asked for
  (doc/integration.rst, Metal-only changes), and release 1.2 with every
  target of 1.1 kept (runs/spare_cells.rst).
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

- The die-area goal and utilization: 117,580 um2 against 80,700 um2, 42.1%
  against 62% (signoff/pending). The upright 2048x39 banks set the die
  height of 171.45 um at 4:1; turned, none of their 368 pins has access,
  with the kit's vias or with a via of our own. The aspect ratio, the macros
  and the cell count are kept.
- The NPU must cancel inferences requested before a reset of the block
  alone (R17), and its software must set FEATURE_ORIGIN to the convention
  that its network was trained with (R20); a 1.2 part has the centre only.
  Both are integration rules that the SoC team must confirm.
- Release 1.2.1's three new flops are outside the scan chains, so at most
  140 stuck-at faults (0.034%) lose scan access (E9). Two hand mutants of
  the new logic, the reset of the pass-gated register removed or set to 1,
  survive the bench, because no port can see them (E8).
- Seven masks change in 1.2.1. Keeping the old wiring of the nets that only
  gain a load, and adding a branch, would leave M4 and V3 untouched, but the
  router routes a changed net whole.
- Three mutants survive sign-off's draw in S10, as in S9 and S8, and none
  can be seen at the ports: each mutated copy's outputs, traced on every
  clock edge of all twelve runs, equal the original's (review row E14).
  Two of them (a feature macro's gate enable stuck at 1, the feature
  store's written flag set in every cycle) change power alone and fail
  `make read-clocks`; box_prop.sv:146 (the identity captured on every edge)
  differs only after a reset during a track word.
- Power classes left as they are (runs/power_recovery.rst): the lanes'
  register clock pins (their input is valid in 87% of the workload's
  cycles), repair buffers (3.5 mW), hold buffers (0.8 mW), the motion
  accumulator, and threshold voltage, since the standard cells leak only
  0.03 mW at TT.
- clk_cfg's port registers are clocked 55.5 ps after clk_core's at SS and
  10.0 ps after them at FF on average in S10 (sign-off's port skew means). In
  S8 the mean of all registers stood 67.7 and 13.7 ps apart. The delay
  chain balances the mean of both corners, and the register crossings
  carry the rest with positive slack at every corner (R24).
- The margins of releases 1.2 and 1.2.1 rest on one draw of the clock
  tree. Layouts that differ only in how the spares enter moved setup at SS
  between +4.2 and +9.4 ps and port register skew between 30.4 and 39.5 ps
  (R38). The release's +8.7 ps setup, +8.8 ps hold at FF (0.8 ps above the
  bar) and 30.4 ps of port skew (limit 33.9) all pass, with less room than
  1.1's.
- The spare flops are ungated, and a change that needs a clock gate, a port
  or a memory needs a new layout (R41).
- Hold in shift mode is not compared between the flow and sign-off: with
  scan_en held high the open timer passes no clock through the clock gates.
- The scan shift simulation is zero-delay; shift timing rests on sign-off's
  shift mode. The SRAM timing views are typical only, so paths through the
  macros, power and IR drop are estimates.
- `signoff run --release` on 1.2.1 (clean clone of 6150cb6, whose 1.2.1
  layout and configuration are e82ec71's, 44 minutes 17 seconds) ended
  SIGNOFF FAIL with 30 checks passed and only the die-area goal failing,
  the item that S10 carries as open, and its record check matching S10's
  figures (16 of 16). On compact 1.0 (S12's layout, 41 minutes 42 seconds) it ended SIGNOFF PASS:
  30 checks passed, record 16 of 16.
  (runs/compact_outline.rst). It was not run on 1.1 or 1.2; on 1.0 it
  failed only on the same die-area goal.
- Compact 1.0's open items: its outline is 1.48:1, not the specification's
  4:1 (by design, floorplan_check.compact.outline); its spares are 83
  groups, 1.7% of the cell area against about 2%; its lock check counts two
  items, because sign-off counts the limits item only for a configuration
  named like a locked limits file (C12); the motion banks' SRAM clock gates
  got a good tree net in CT4 to CT8 but not in CT2, so the climb can still
  jump on another tree (C8); its margins, like 1.2's, rest on one draw of
  the tree; and its SRAM views, like 1.2's, are typical only.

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
chain, slice, Vt and spare cell checks, the equivalence checks of the synthesized and
placed netlists, the clock trees, routing, fill and GDS with the routed
timing of every corner and mode, the sign-off command's placement, macros,
grid, routing, slack and electrical checks on the final design, the
project's checks again on it (router violations, SRAM clock arrivals,
slices, chains, Vt share, spare cells, floorplan), and the scan shift simulation.
Then it builds release 1.2.1 on that layout: the patched copy's bench with
coverage and mutants through the sign-off command (`make eco-bench`), the
patch, the routing of the changed nets, the GDS and the routed timing of
every corner and mode (`make eco`), the mask and net comparison with 1.2
and the chain, slice, Vt, spare and floorplan checks on the patched layout
(`make eco-checks`), and the equivalence check of its netlist against the
patched RTL (`make eco-equiv`), with the change's cases in the four-state
simulator, with the clock reads and at LANES 4 and 8, and the equivalence
check seen failing on a wrong unit (`make eco-equiv-fault`). Beside all of
that, in build/compact with 4 threads of its own, it builds the compact
derivative (`make compact-check`): the patched copy and its synthesis,
placement, the early sign-off, the floorplan, chain, slice, Vt and spare
checks, the paths to watch at placement and global route, routing with the
ECO stage, fill and GDS, and the routed checks with the floorplan check.
A router violation or a negative slack that signoff/pending does not list
fails it. It prints the three final DEF hashes and ends with `check: N
passed, N failed in N s`.

On a clean clone of d0c5176 with an empty HOME, `.ci/run` passed all 25
steps (the specified block's 24 and the derivative's `compact-check`, 9 of
9) in 38 minutes 45 seconds, beside the sign-off run S12, and printed the
final DEF hashes of 1.2, 1.2.1 and compact 1.0 given in runs/README.rst.

Earlier, on a clean clone of 3a40486 (release 1.2.1), `.ci/run`
passed all 20 steps in 32 minutes 43 seconds, and its base and patched final DEFs were those of S10.
The 1.2.1 steps add about 11 minutes to 1.2's. On a clean clone of 352a826
(release 1.2) it passed all 16 steps in 23 minutes 34 seconds, and its
final DEF was the one of S9. For release 1.1 (e104488) it passed 16 steps in 26
minutes 10 seconds, and for release 1.0 (fb7359a) 15 steps in 20 minutes
23 seconds.

`make signoff-compact` signs off compact 1.0: it builds the patched copy,
its synthesis and the derivative's layout from a clean checkout with the
routed checks, the scan shift and the views with their comparison, runs the
whole sign-off under signoff/kingklip_roi_compact.toml and compares the
flow's routed figures with sign-off's (build/compact/flow_vs_signoff.log).
In a clean clone of d0c5176 the layout, its checks and views took 10
minutes 30 seconds and `make signoff-compact SIGNOFF_FLAGS=--record` then 42
minutes 51 seconds (run S12). Run S11 on 6150cb6, from an empty build
folder in one command, took 47 minutes 9 seconds. Any layout target runs on
the derivative with `OUTLINE=compact` (for example `make final
OUTLINE=compact`, `make route-checks OUTLINE=compact`), with its results
under build/compact.

`make signoff` signs off the current release of the specified block, 1.2.1: it rebuilds 1.2's
layout from a clean checkout with its routed checks, builds the patched copy
and its synthesis, patches and routes the layout, runs the project's checks
on it and the scan shift through its netlist, builds 1.2.1's views
(build/eco/views) and compares the timing models with the block, runs the
whole sign-off under signoff/kingklip_roi_eco.toml and then compares the
flow's routed figures with sign-off's (`make eco-correlation`). In the clean
clone of e82ec71 it took 66 minutes 36 seconds with `SIGNOFF_JOBS=8` (run
S10). `make signoff-1.2` signs off release 1.2's layout as it was, as in run
S9 (50 minutes 49 seconds). `SIGNOFF_FLAGS=--record` writes
runs/signoff.csv. The change's own targets: `make eco-src` (the patched
copy), `make eco-synth`, `make eco-bench`, `make eco-patch`, `make eco`,
`make eco-checks`, `make eco-equiv`, `make eco-scan-shift`, `make
eco-views`, `make eco-picture` (runs/feature_origin.png) and `make
eco-stream-check`, which shows that 1.2's DEF streamed the change's way
gives 1.2's GDS. `make views` alone builds
the views under build/views/ from the final layout (about 75 seconds once
the layout exists), and `make views-compare` checks the models. Other
targets: `make synth`, `make port-drivers`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make early`, `make checks`, `make
routed`, `make route-checks`, `make scan-shift`, `make equiv`, `make
equiv-place`, `make bench-four-state`, `make read-clocks`, `make lanes`,
`make xreset`, `make spares-check`, `make spares-picture`, which draws the
final layout with the spare groups marked (build/kingklip_roi/spares.png),
and `make power-report`, which breaks sign-off's power of the last run down
by group and unit (about two minutes). A
stage is redone when the content of its inputs changes. Results go to
`build/`.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA,
Verilator, Python 3.11 with numpy and pytest (and KLayout's Python module
for `make spares-picture` and `make eco-checks`), and the synthesis,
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
| flow/ | flow settings (config.mk for the specified block, config_compact.mk for the derivative), the floorplan, pin, power grid, scan, lane slice, port buffer and spare cell scripts, the routed ECO stage, the routed reports and the views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| views/ | the LEF abstract and the SS and FF timing models of release 1.2, written by `make views`, of release 1.2.1 in views/1.2.1/, written by `make eco-views`, and of compact 1.0 in views/compact/, written by `make views OUTLINE=compact` |
| eco/ | release 1.2.1: the RTL change set, the patched copy's bench runs, the patch on 1.2's layout, the routing of the changed nets and its make include |
| tools/ | tool-specific scripts and make includes |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, records and pictures of the layouts |
| trials/ | scripts of the turned-bank trial with an own via (runs/turned_via_trial.rst) |

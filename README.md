# kingklip-roi

kingklip_roi is the motion-vector-guided detection tracker and ROI-align
engine of a camera SoC, one instance per image sensor between the video
decoder and the NPU. Between full CNN inferences it moves the last
detections with the decoder's motion vectors and pools their keyframe
features again for the NPU. It is a flat ASAP7 block at 1.475 GHz (678 ps)
with 14 SRAM macros: four 2048x39 displacement banks, one 256x128 track
table, eight 256x256 feature banks and a 64x256 output buffer.

Three products are built here from the same RTL and flow. **Release 1.2.1
is the specified block**, on the specification's 4:1 outline, and `make
signoff` signs it off. Compact 1.0 is 1.2.1's function on a 340.902 x
230.31 um die (1.48:1) for an SoC floorplan that can give the block a
squarer slot, signed off by `make signoff-compact`. Compact-fast 1.0.1 is
its 1.6 GHz grade (clk_core at 625 ps, clk_cfg at 1,250 ps), with a small
RTL change set, signed off by `make signoff-compact-fast`. Both compact
products miss the specification's 4:1 outline by
design (doc/specification.rst, Compact derivative).

![Compact 1.0: routed layout of run CT10, the layout that S12 signed off](runs/compact_final.png)

## Targets and results

Figures of 1.2.1 are from S10 (`make signoff SIGNOFF_FLAGS=--record` in a
clean clone of e82ec71) and those of compact 1.0 from S12 (`make
signoff-compact SIGNOFF_FLAGS=--record` in a clean clone of d0c5176), as
recorded in runs/signoff.csv, unless the row says otherwise. Compact 1.0's
setup at TT and FF, hold at SS and TT and shift-mode figures are taken from
sign-off's report on S12's layout. Those of compact-fast 1.0.1 are from S14
(`make signoff-compact-fast FLOW_THREADS=8 SIGNOFF_FLAGS=--record` in a
clean clone of 0dc13e4) and its report; its record is
runs/compact_fast_1_0_1.rst, and that of compact-fast 1.0 (S13 on 7a89c49)
runs/compact_fast.rst. runs/README.rst gives the longer tables, with the run
behind every figure and the figures of release 1.2 and compact-fast 1.0
beside them.

| target | specification | 1.2.1 | compact 1.0 | compact-fast 1.0.1 |
|---|---|---|---|---|
| outline | 4:1 | 685.8 x 171.45 um, 4:1 | 340.902 x 230.31 um, 1.48:1 (open by design) | 340.902 x 230.31 um, 1.48:1 (open by design) |
| die area (locked goal) | at most 80,700 um2 | 117,580 um2 (open) | 78,513 um2 | 78,513 um2 |
| utilization | 62% | 42.1% (open) | 63.0% | 63.8% |
| clk_core setup, 5% OCV | at least +5 ps at SS | SS +8.7, TT +107.2, FF +162.0 ps | SS +12.1, TT +115.7, FF +167.6 ps | at 625 ps: SS +16.1, TT +98.8, FF +139.7 ps |
| hold | at least +8 ps at FF | SS +16.7, TT +13.2, FF +8.8 ps | SS +25.8, TT +19.0, FF +9.9 ps | SS +27.0, TT +18.9, FF +12.9 ps |
| shift mode at 100 MHz | met | setup +633.2 ps at SS, hold +8.8 ps at FF | setup +630.4 ps at SS, hold +9.9 ps at FF | setup +582.6 ps at SS (the 625 ps rst_n bound), hold +12.9 ps at FF |
| power on the workload | at most 98.0 mW | 87.9 mW (an estimate) | 91.9 mW (an estimate) | 101.7 mW (an estimate; goal at most 102.8 mW) |
| static IR drop | 3% per rail | 1.61% on VDD (11.3 mV), 1.51% on VSS | 2.15% on VDD (15.1 mV), 1.96% on VSS | 2.51% on VDD (17.6 mV), 2.44% on VSS |
| port registers near the mean clock arrival | 33.9 ps | 30.4 ps | 20.9 ps | 26.2 ps (5% of 625 ps is 31.25) |
| clock slew at the registers, TT | at most 60 ps | 53.3 ps | 46.6 ps | 48.0 ps |
| SRAM clock ahead at FF, routed | at least 45 ps | 52.8 to 90.9 ps | 65.1 to 151.3 ps | 58.4 to 79.0 ps, each inside its window |
| spare cells | about 2%, a group within about 25 um of every cell | 94 groups, 2.06%, 26.6 um | 83 groups, 1.7%, 23.3 um | 93 groups, 1.8%, 23.4 um (open: about 2%) |
| scan chains | 16 within 5% | 16 of 718 to 719 flops, all shifting | 16 of 719 to 720 flops, all shifting | 16 of 736 to 737 flops, all shifting |
| lane slices | placed and fixed | 3,952 in place | 3,952 in place | 3,952 in place |
| SLVT share | at most 25% | 0% | 0% | 1.95% |
| router violations | none | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | no judged rule broken | no judged rule broken | no judged rule broken |
| LVS, crossings, structure, equivalence, gate-level simulation | pass | pass | pass | pass |
| timing models against the block | within 1 ps or 1% | 52 of 52 | 52 of 52 | 52 of 52 |
| flow against sign-off | within about 1 ps | 9 figures within 0.01 ps | 9 figures within 1.0 ps | 9 figures within 0.01 ps |
| lock | the project's copies equal the locked files | 3 of 3 | 2 of 2 (review row C12) | 2 of 2 (C12) |
| bin latency, throughput at LANES 16 | 12 cycles, 392 cycles a track | 8, 392 | 8, 392 | 8, 392 |
| metal-only change | no cell added, removed, moved or resized | 0 cells changed, 45 nets rerouted, 7 masks | not applicable | not applicable |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN on the die-area goal alone | **SIGNOFF PASS** | **SIGNOFF PASS** |
| runs | | S10 on e82ec71, and its `--release` run on 6150cb6 (FAIL on the die-area goal alone) | S12 on d0c5176, and its `--release` run on S12's layout (PASS) | S14 on 0dc13e4, and its `--release` run on S14's layout (PASS) |

## Closed and open

Release 1.2.1 (the specified block) closes every target but two. The RTL,
model, bench, layout, views and the metal-only change are done, and S10
passed 29 of sign-off's checks. Open are the die-area goal and utilization
(signoff/pending), because the upright 2048x39 banks set the die height at
4:1 and turned they have no pin access. The integration rules R17 and R20
wait for the SoC team, and the margins rest on one draw of the clock tree.

Compact 1.0 is signed off by the command on its own configuration, with
every locked limit met, the die-area goal included. Open are its 1.48:1
outline (by design, floorplan_check.compact.outline), spares at 1.7% of the
cell area against about 2%, and a lock check that counts two items (C12).
Its margins also rest on one draw of the tree (C8).

Compact-fast 1.0.1 is signed off by the command on its own configuration
(S14, SIGNOFF PASS), with every locked limit, its 625 ps period and its
102.8 mW power goal met, setup +16.1 ps at SS and hold +12.9 ps at FF, and
`make signoff-compact-fast` exits 0 with its timing models within 1 ps of
the block on all 52 figures. Closed since 1.0: the scan ports' models (G12,
a buffer kept beside each scan_in pin), a unit bench that starts a pass on
the first edge the rules allow (G9), the grade's runs at LANES 4 and 8, in
four states and on its routed netlist, the input port resize shown at work
(G15), and an account of the hold buffers. It shares compact 1.0's outline
miss against 4:1. Open are spares at 1.8% (G10: more cells in each group
met timing but put power over the goal), four mutants that sign-off's run
leaves and no port shows, three of them caught by the project's monitors
(G11), the tree's size following the placement (G13), the motion gates'
long branches (G8), and a lock check of two items (C12, G4).
Compact-fast 1.0 stays buildable from its release commit, 7a89c49.

The full lists, with the review rows behind them, are in runs/README.rst
(Closed and open).

## Building and testing

The test command, which CI calls through .ci/run, is

    make check

It runs the unit tests, the case and port driver checks, the bench with
coverage and mutants, the specified block's layout to GDS with the routed
timing and the project's checks, and release 1.2.1's patch, checks and
equivalence on that layout. Beside them, in build/compact and build/fast
with 4 threads each, it builds the compact derivative (`make
compact-check`) and the 1.6 GHz grade (`make fast-check`: its RTL, bench,
synthesis, layout through detailed routing, the project's checks and the
early sign-off, and the grade's own bench runs and gate-level runs). It
prints the four final DEF hashes and ends with `check: N
passed, N failed in N s`. runs/README.rst (Continuous integration) gives
every step and the runs on clean clones.

| command | signs off |
|---|---|
| `make signoff` | release 1.2.1 under signoff/kingklip_roi_eco.toml, from 1.2's layout rebuilt and patched |
| `make signoff-1.2` | release 1.2's layout as it was |
| `make signoff-compact` | compact 1.0 under signoff/kingklip_roi_compact.toml |
| `make signoff-compact-fast` | compact-fast 1.0.1 under signoff/kingklip_roi_compact_fast.toml, then the flow against sign-off and the model comparison |

`SIGNOFF_FLAGS=--record` writes runs/signoff.csv. Other targets:

- Layout and checks: `make synth`, `make port-drivers`, `make floorplan`,
  `make place`, `make cts`, `make route`, `make final`, `make early`, `make
  checks`, `make routed`, `make route-checks`, `make scan-shift`, `make
  equiv`, `make equiv-place`, `make spares-check`.
- Simulation: `make bench-four-state`, `make read-clocks`, `make lanes`,
  `make xreset`.
- Views: `make views` builds them under build/views/ from the final layout
  (about 75 seconds once the layout exists), and `make views-compare` checks
  the models.
- Release 1.2.1's change: `make eco-src` (the patched copy), `make
  eco-synth`, `make eco-bench`, `make eco-patch`, `make eco`, `make
  eco-checks`, `make eco-equiv`, `make eco-scan-shift`, `make eco-views`,
  `make eco-picture` (runs/feature_origin.png) and `make eco-stream-check`,
  which shows that 1.2's DEF streamed the change's way gives 1.2's GDS.
- Pictures and power: `make spares-picture` draws the final layout with the
  spare groups marked (build/kingklip_roi/spares.png), and `make
  power-report` breaks sign-off's power of the last run down by group and
  unit (about two minutes).
- The compact derivative and the grade: any layout target runs on them
  with `OUTLINE=compact` or `OUTLINE=fast` (for example `make final
  OUTLINE=fast`, `make route-checks OUTLINE=compact`), with their results
  under build/compact and build/fast. `make groups-place`, `groups-grt` and
  `groups-route` give setup by endpoint group at each stage, `make
  hold-groups-grt` and `hold-groups-route` hold, and `make hold-account`
  accounts the hold buffers of a final layout. `make
  fast-src`, `fast-synth` and `fast-bench` make, synthesize and run the
  grade's RTL. `make fast-lanes`, `fast-four-state` and `fast-gatesim` run
  the grade's bench at LANES 4 and 8, in the four-state simulator and on
  the routed netlist (build/fast/kingklip_roi/final.v, or `FAST_NETLIST`),
  and `make fast-gatesim-fault` shows that the gate-level runs catch a
  netlist with one output register's input tied low.
  `make fast-bench-fault` runs the grade's bench with the
  displacement read monitor, on its RTL and on a copy with a fault. `make
  fast-port-traces` compares every output port of the grade's runs with
  copies that carry the mutants left by sign-off's mutant run, and `make
  fast-read-clocks` runs the feature clock monitor on the grade's RTL and
  on two of those copies.

A stage is redone when the content of its inputs changes. Results go to
`build/`.

The project needs the machine's `signoff` command, which is the project's
sign-off, and only SIGNOFF PASS is signed off. It also needs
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
| flow/ | flow settings (config.mk for the specified block, config_compact.mk for the derivative, config_fast.mk for its 1.6 GHz grade), the floorplan, pin, power grid, scan, lane slice, port buffer and spare cell scripts, the routed ECO stage, the routed reports and the views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| views/ | the LEF abstract and the SS and FF timing models of release 1.2, written by `make views`, of release 1.2.1 in views/1.2.1/, written by `make eco-views`, of compact 1.0 in views/compact/, written by `make views OUTLINE=compact`, and of compact-fast 1.0.1 in views/fast/, written by `make views OUTLINE=fast` |
| fast/ | the 1.6 GHz grade: its RTL change set, its design description for sign-off, the feature store's unit bench and its make include |
| eco/ | release 1.2.1: the RTL change set, the patched copy's bench runs, the patch on 1.2's layout, the routing of the changed nets and its make include |
| tools/ | tool-specific scripts and make includes |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, release history, records and pictures of the layouts |
| trials/ | scripts of the turned-bank trial with an own via (runs/turned_via_trial.rst) |

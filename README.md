# kingklip-roi

kingklip_roi is the motion-vector-guided detection tracker and ROI-align
engine of a camera SoC, one instance per image sensor between the video
decoder and the NPU. Between full CNN inferences it moves the last
detections with the decoder's motion vectors and pools their keyframe
features again for the NPU. It is a flat ASAP7 block at 1.475 GHz (678 ps)
with 14 SRAM macros: four 2048x39 displacement banks, one 256x128 track
table, eight 256x256 feature banks and a 64x256 output buffer.

Three products are built here from the same RTL and flow, each laid out
from a copy of release 1.2's frozen RTL with the change sets of eco/: the
feature origin setting and the order of a keyframe field against its map
and list (eco/load_order.patch). **Release 1.2.3 is the specified block**,
on the specification's 4:1 outline, and `make signoff` signs it off. It is
release 1.2.2's RTL laid out again with a buffer beside each scan_in pin,
so that its timing models meet the block on every figure.
Compact 1.0.1 has the same function on a 340.902 x 230.31 um die (1.48:1)
for an SoC floorplan that can give the block a squarer slot, signed off by
`make signoff-compact`. Compact-fast 1.0.2 is its 1.6 GHz grade (clk_core
at 625 ps, clk_cfg at 1,250 ps), with a small RTL change set of its own on
top, signed off by `make signoff-compact-fast`. Both compact products miss
the specification's 4:1 outline by design (doc/specification.rst, Compact
derivative). The earlier releases, which carry the load-order defect, are
built at their release commits (runs/README.rst, Releases), 1.2.2 at
f8082d8; release 1.2.1's metal-only change (eco/metal.mk,
tools/metal_equiv.mk, eco/patch.py and the rest of eco/) stays in the tree
outside the build and runs at 82115a2.

![Compact 1.0.1: routed layout of run S16](runs/load_order_compact.png)

## Targets and results

Figures are those of the whole sign-off runs in clean clones with an empty
HOME, as recorded in runs/signoff.csv and sign-off's reports: 1.2.3 from
S18 (`make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` at fa476cc),
compact 1.0.1 from
S16 (`make signoff-compact SIGNOFF_FLAGS=--record` at 07bcd8b) and
compact-fast 1.0.2 from S17 (`make signoff-compact-fast
SIGNOFF_FLAGS=--record` at fd4d129). Their records are
runs/scan_ports.rst (1.2.3) and runs/load_order.rst (the other two);
runs/README.rst gives the longer tables and the figures of the earlier
releases, 1.2.2 (S15) among them.

| target | specification | 1.2.3 | compact 1.0.1 | compact-fast 1.0.2 |
|---|---|---|---|---|
| outline | 4:1 | 685.8 x 171.45 um, 4:1 | 340.902 x 230.31 um, 1.48:1 (open by design) | 340.902 x 230.31 um, 1.48:1 (open by design) |
| die area (locked goal) | at most 80,700 um2 | 117,580 um2 (open) | 78,513 um2 | 78,513 um2 |
| utilization | 62% | 42.2% (open) | 62.9% | 63.7% |
| clk_core setup, 5% OCV | at least +5 ps at SS | SS +9.4, TT +105.6, FF +149.5 ps | SS +17.4, TT +113.7, FF +158.5 ps | at 625 ps: SS +8.6, TT +86.7, FF +117.5 ps |
| hold | at least +8 ps at FF | SS +23.8, TT +12.2, FF +8.9 ps | SS +24.1, TT +15.1, FF +9.3 ps | SS +29.7, TT +21.0, FF +10.4 ps |
| shift mode at 100 MHz | met | setup +630.7 ps at SS, hold +8.9 ps at FF | setup +632.2 ps at SS, hold +9.3 ps at FF | setup +580.5 ps at SS (the 625 ps rst_n bound), hold +10.4 ps at FF |
| power on the workload | at most 98.0 mW | 90.7 mW (an estimate) | 97.0 mW (an estimate) | 100.8 mW (an estimate; goal at most 102.8 mW) |
| static IR drop | 3% per rail | 2.01% on VDD, 1.68% on VSS | 2.10% on VDD, 2.21% on VSS | 2.17% on VDD, 2.67% on VSS |
| port registers near the mean clock arrival | 5% of the period | 28.4 ps (33.9) | 26.4 ps (33.9) | 30.0 ps (31.25) |
| clock slew at the registers, TT | at most 60 ps | 46.6 ps | 31.0 ps | 56.6 ps |
| SRAM clock ahead at FF, routed | at least 45 ps | 51.9 to 90.0 ps | 48.9 to 77.8 ps | 58.3 to 101.5 ps, each inside its window |
| spare cells | about 2%, a group within about 25 um of every cell | 94 groups, 1,598 cells, 26.7 um | 83 groups, 1,411 cells, 23.3 um | 93 groups, 1,581 cells, 23.3 um (open: about 2%) |
| scan chains | 16 within 5% | 16 of 719 to 720 flops, all shifting | 16 of 719 to 720 flops, all shifting | 16 of 736 to 737 flops, all shifting |
| lane slices | placed and fixed | 3,952 in place | 3,952 in place | 3,952 in place |
| SLVT share | at most 25% | 0% | 0% | 4.69% |
| router violations | none | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | no judged rule broken | no judged rule broken | no judged rule broken |
| LVS, crossings, structure, equivalence, gate-level simulation | pass | pass | pass | pass |
| timing models against the block | within 1 ps or 1% | 52 of 52 | 52 of 52 | 52 of 52 |
| flow against sign-off | within about 1 ps | 9 figures within 1.0 ps | 9 figures within 1.0 ps | 9 figures within 1.0 ps |
| lock | the project's copies equal the locked files | 3 of 3 | 2 of 2 (review row C12) | 2 of 2 (C12, G4) |
| bin latency, throughput at LANES 16 | 12 cycles, 392 cycles a track | 8, 392 | 8, 392 | 8, 392 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN on the die-area goal alone | **SIGNOFF PASS** | **SIGNOFF PASS** |

## Closed and open

Closed in these releases: both load-order defects, in every product
(eco/load_order.patch), with bench steps that fail without the change and
pass with it (review rows L1 and L2); the documents' corrections of the
waiting-keyframe bound, the edges of a field end and of a pass start (the
grade's table of edges now counts every row by the edge on which the
register changes), and eight smaller items; the derivatives' CI now judges
routed slack in every mode and corner with sign-off's routed checks on each
outline's own configuration (L3); and release 1.2.3's timing models meet the
block on all 52 figures (L4). The new layouts needed five flow changes, each
kept in the settings of the outlines that use it: the spares held from the
tree on, the compact outline's SRAM gates on branches, hold buffers that
setup pays for taken out on routed wires, port registers brought near the
mean clock arrival on routed wires (runs/load_order.rst), and, on the 4:1
outline, the scan_in pin buffers put in on routed wires
(runs/scan_ports.rst).

Release 1.2.3 is not signed off: S18 passed 28 of sign-off's checks and
left only the die-area goal open (SIGNOFF OPEN), as for 1.2.1 and 1.2.2,
and `make signoff` then passed the flow against sign-off and the model
comparison (52 of 52) and exited 0. Open are the die-area goal and
utilization (signoff/pending), because the upright 2048x39 banks set the
die height at 4:1 and turned they have no pin access. Its setup at SS,
+9.4 ps, is 2.3 ps under 1.2.2's on a feature intake path that no scan_in
buffer touches; the cause was not traced (runs/scan_ports.rst).

Compact 1.0.1 is signed off by the command on its own configuration (S16,
SIGNOFF PASS), with every locked limit met, the die-area goal included, and
its power at 97.0 mW, 1.0 mW under the 98.0 mW goal. Open are its 1.48:1
outline (by design), spares (83 groups as in 1.0, 1.7% of the cell area
there, against about 2%), and a lock check that counts two items (C12).

Compact-fast 1.0.2 is signed off by the command on its own configuration (S17, SIGNOFF PASS, 29 checks), with every locked limit, its 625 ps period and its 102.8 mW power goal met (100.8 mW), setup +8.6 ps at SS and hold +10.4 ps at FF, and `make signoff-compact-fast` exits 0 with its timing models within 1 ps of the block on all 52 figures. Its port registers stand 30.0 ps from the mean against 31.25 ps, after the port clock step on routed wires, which works against the looser 40 ps tree bound that brought power under the goal (runs/load_order.rst). It shares the compact outline's miss against 4:1; open are spares at 1.8%, the four mutants that no port shows (G11) and a lock check of two items (C12, G4).

Open for all three: the margins rest on one draw of the clock tree (C8,
G13), the port register step leaves the grade 1.25 ps inside its bar, and
the SRAM timing views are typical only. The release runs (`signoff run
--release`) of compact 1.0.1 and compact-fast 1.0.2 passed, with their
records 16 of 16, and 1.2.3's failed on the die-area goal alone
(runs/README.rst, Releases). The integration rules R17 and R20 wait for the
SoC team. The full lists, with the review rows behind them, are in
runs/README.rst (Closed and open).

## Building and testing

The test command, which CI calls through .ci/run, is

    make check

It runs the unit tests, the case and port driver checks, the bench with
coverage and mutants on the patched copy, its runs in four states, with the
feature clock monitor and at LANES 4 and 8, and the specified block's
layout to GDS with the routed timing, sign-off's routed checks and the
project's checks and equivalence. Beside them, in build/compact and
build/fast with 4 threads each, it builds the compact derivative (`make
compact-check`) and the 1.6 GHz grade (`make fast-check`: its RTL, bench,
synthesis, layout through detailed routing, sign-off's routed checks on its
own configuration, the project's checks and the early sign-off, and the
grade's own bench runs and gate-level runs). A negative slack or a router
violation that signoff/pending does not list fails each of the three. It
prints the three final DEF hashes and ends with `check: N passed, N failed
in N s`. runs/README.rst (Continuous integration) gives every step and the
runs on clean clones; on a clean clone of fbee38f, the last commit that
changed a test, with an empty HOME it passed 19 of 19 steps in 27 minutes
and printed the three released DEFs.

| command | signs off |
|---|---|
| `make signoff` | release 1.2.3 under signoff/kingklip_roi.toml, then the flow against sign-off and the model comparison |
| `make signoff-compact` | compact 1.0.1 under signoff/kingklip_roi_compact.toml |
| `make signoff-compact-fast` | compact-fast 1.0.2 under signoff/kingklip_roi_compact_fast.toml, then the flow against sign-off and the model comparison |

`SIGNOFF_FLAGS=--record` writes runs/signoff.csv. Other targets:

- Layout and checks: `make synth`, `make port-drivers`, `make floorplan`,
  `make place`, `make cts`, `make route`, `make final`, `make early`, `make
  checks`, `make routed`, `make route-checks`, `make scan-shift`, `make
  equiv`, `make equiv-place`, `make spares-check`.
- Simulation of release 1.2's frozen RTL: `make bench-four-state`, `make
  read-clocks`, `make lanes`, `make xreset`.
- Views: `make views` builds them under build/views/ from the final layout
  (about 75 seconds once the layout exists), and `make views-compare` checks
  the models.
- The patched copy: `make eco-src` makes it, `make eco-synth` (or `make
  synth`) synthesizes it, and `make eco-four-state`, `eco-read-clocks` and
  `eco-lanes` run its cases in four states, with the clock reads and at
  LANES 4 and 8. `make eco-equiv-fault` shows the equivalence check failing
  on a unit with a fault.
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
for `make spares-picture`), and the synthesis,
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
| views/ | the LEF abstract and the SS and FF timing models of release 1.2.3, written by `make views`, of compact 1.0.1 in views/compact/, written by `make views OUTLINE=compact`, and of compact-fast 1.0.2 in views/fast/, written by `make views OUTLINE=fast`; views/1.2.1/ keeps release 1.2.1's, written at 82115a2 |
| fast/ | the 1.6 GHz grade: its RTL change set, its design description for sign-off, the feature store's unit bench and its make include |
| eco/ | the change sets on release 1.2's RTL (feature origin, load order), the patched copy's design description and make include, and release 1.2.1's metal-only change (patch, routing, eco/metal.mk), kept outside the build |
| tools/ | tool-specific scripts and make includes |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, release history, records and pictures of the layouts |
| trials/ | scripts of the turned-bank trial with an own via (runs/turned_via_trial.rst) |

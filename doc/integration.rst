kingklip_roi integration notes
==============================

kingklip_roi is a flat ASAP7 block with 14 SRAM macros. It runs on the NPU
clock at 1.475 GHz and its settings on clk_cfg, which is clk_core divided by
two. The SoC carries two identical instances, one per image sensor, each
between the video decoder and the NPU. Both run on the NPU clock, so the
streams cross no clock domain. Ports, stream formats and registers are
specified in doc/interface.rst, and the block's plan in
doc/specification.rst.

The sign-off figures below come from the whole run S9 (commit 352a826,
release 1.2), recorded in runs/spare_cells.rst. Release 1.2.1 (commit
e82ec71, run S10, runs/feature_origin.rst and runs/signoff.csv) is 1.2's
layout with a metal-only change, and S10 gives the same figures, hold at
SS and TT aside (+16.7 and +13.2 ps against +17.1 and +13.5). Each figure
names its run where it is given. Runs S9 and S10 ended SIGNOFF OPEN, open
only on the specification's die-area goal (Open items), so the block is not
signed off.

Release 1.2.2 (commit 384187e, run S15, runs/load_order.rst) is a new
layout of the same floorplan from the RTL with the load-order change.
Release 1.2.3 (commit fa476cc, run S18, runs/scan_ports.rst) is the current
release of the specified block: 1.2.2's RTL and floorplan laid out again
with a buffer beside each scan_in pin, so that its timing models meet the
block on every figure (Hand-off views). S15 and S18 each ended SIGNOFF
OPEN on the die-area goal alone. S18's figures (setup +9.4 ps at SS, hold
+8.9 ps at FF, 90.7 mW, port register skew 28.4 ps, static drop 2.01% on
VDD) are in the README and runs/scan_ports.rst. Where a figure below names
S9 or S10, it is 1.2's or 1.2.1's and was not measured again on 1.2.2 or
1.2.3.

Outline and orientation
-----------------------

The die is 685.8 x 171.45 um and the core is inset by 1.35 um on each side
(flow/config.mk). The upright 2048x39 banks set the height. Pins lie on the
west, north and south edges, and the east edge has none.

The west edge pins are on M4, which is horizontal, and the north and south
pins on M5, which is vertical. An orientation is allowed when it keeps both
on their preferred directions. Mirroring about either axis does that. A
quarter turn does not, because it would turn the M4 pins, the M5 pins and the
M9 supply straps across their layers' directions.

.. list-table::
   :header-rows: 1

   * - Orientation (DEF name)
     - Decoder edge
     - NPU edge
     - Configuration, clocks and scan
     - Free edge
   * - R0 (N)
     - north
     - south
     - west
     - east
   * - MX (FS)
     - south
     - north
     - west
     - east
   * - MY (FN)
     - north
     - south
     - east
     - west
   * - R180 (S)
     - south
     - north
     - east
     - west
   * - R90, R270, MXR90, MYR90
     - not allowed
     -
     -
     -

Where both instances face one NPU, one from the north and one from the
south, the southern instance takes MX or R180 so that its det\_, feat\_ and
roi\_ pins face the NPU. The free edge can face the other instance or another
block.

The pins of an edge stand on one 48 nm track pitch, and a mirrored copy keeps
them on one pitch. The die is not a whole number of pitches high or wide
(171.45 um is 3,571.875 M4 pitches and 685.8 um is 14,287.5 M5 pitches), so
the origin that puts the pins on the SoC's tracks differs between
orientations. The SoC takes it for each instance from the pin positions in
the LEF abstract.

Pins
----

Spans are given in R0, measured from the west die edge. Exact positions are
in the LEF abstract.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge in R0
     - Layer
     - Pins
     - Span
   * - mv\_ (decoder)
     - north
     - M5
     - 68
     - over the motion column, about 31 to 151 um
   * - det\_ (NPU)
     - south
     - M5
     - 67
     - under the track table, reaching 10 um past each side of it
   * - feat\_ (NPU)
     - south
     - M5
     - 131
     - under the feature row, 230.9 to 570.9 um
   * - roi\_ (NPU)
     - south
     - M5
     - 132
     - from 570.9 um to the east end of the core
   * - cfg\_ (AXI4-Lite)
     - west
     - M4
     - 98
     - anywhere on the edge
   * - clk_core, clk_cfg, rst_n, scan_en, infer_req
     - west
     - M4
     - 5
     - anywhere on the edge
   * - scan_in[n], scan_out[n]
     - west
     - M4
     - 32
     - both pins of chain n in the n-th sixteenth of the edge, counted
       from the south
   * - none
     - east
     -
     - 0
     -

The edges carry 68 pins on the north, 330 on the south and 135 on the west.

Routing over the block
----------------------

- Signals and clocks inside the block use M1 to M7. The router's top layer
  is M7, and clocks route from M4 up.
- M8 carries the block's horizontal supply straps, 1.6 um wide at a 10.8 um
  pitch over the whole core. M9 carries its vertical straps, which are the
  supply pins (next section).
- The LEF abstract blocks M1 to M8 over the whole die. The SoC may route over
  the block on M9 only, north to south between the strap pairs and with the
  deck's spacing to them. A pair takes 4.2 um of each 43.2 um pitch, which
  leaves about 39 um open.
- No layer up to M9 is open from west to east over the block, so such routes
  go round it.

Supply pins and the SoC grid
----------------------------

The supply pins are the block's M9 straps, set in flow/pdn.tcl.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - nets
     - VDD and VSS, in pairs
   * - layer and direction
     - M9, vertical, over the full core height
   * - width
     - 1.6 um, with 1.0 um between the two straps of a pair
   * - pitch
     - 43.2 um, the first pair 10.8 um from the west core edge in R0
   * - count
     - 16 pairs across the core

Below them the block joins its M8 mesh, the M5 straps at 5.4 um, the M1 and
M2 rails and the SRAM supply pins on M4.

Sign-off feeds each rail over the whole of its M9 pins, so the block's drop
assumes that each strap is held at the SoC grid's voltage along its length.
The SoC grid should therefore reach all 32 straps and cross each of them,
for example with horizontal straps on the layer above M9 joined by V9 at
the crossings. A strap fed only at its ends adds the drop along the
168 um of the core to the SoC's share. Under MY and R180 the straps keep
their pitch, and their offset from the west edge is read from the LEF.

IR drop
-------

The specification's limit is 3% of the supply on each rail
(ir_drop_pct in signoff/kingklip_roi.limits.toml). The drop of the SoC grid
up to the block's M9 pins and the drop inside the block add, so the 3% is
divided between them. signoff/kingklip_roi.toml sets no source points, so
sign-off feeds each rail at the block's M9 supply pins and measures the
block's part from them, at the power of the workload (test=workload) in the
func mode.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block, run S9
     - Left to the SoC grid, run S9
   * - VDD
     - 1.61%
     - 1.39%
   * - VSS
     - 1.51%
     - 1.49%

The share left to the SoC grid is 3% less the block's drop, and it must be
worked out again from each new run. Both columns are estimates (see
Estimates). In run S2, before the grid was made denser, the worst points lay
at the top of a channel between two feature banks and along the lane band.
We therefore expect the straps over the feature row (230.9 to 570.9 um in
R0) to carry the most current.

Power
-----

Release 1.2 draws 87.9 mW for each instance on the workload's activity
(run S9, power_mw in runs/signoff.csv), against 87.8 mW for release 1.1
(S8) and 105.8 mW for release 1.0 (S6). It rests on Liberty power at that
activity and on the specification's 39 mW of SRAM estimates, so it is an
estimate. ``make power-report`` gives
the breakdown of a run. The groups, in mW on the workload at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (S7)
     - 1.1 (S8)
     - 1.2 (S9)
   * - clock tree buffers
     - 15.18
     - 9.87
     - 10.14
   * - clock gates
     - 2.86
     - 1.71
     - 1.68
   * - register clock pins
     - 11.78
     - 11.69
     - 11.86
   * - register data
     - 3.51
     - 3.16
     - 3.03
   * - combinational logic
     - 9.99
     - 9.89
     - 9.73
   * - repair buffers
     - 3.33
     - 3.51
     - 3.51
   * - hold buffers
     - 0.75
     - 0.76
     - 0.79
   * - port buffers
     - 0.08
     - 0.08
     - 0.08
   * - SRAM Liberty power
     - 19.34
     - 8.10
     - 8.10
   * - SRAM estimates
     - 39.00
     - 39.00
     - 39.00
   * - total
     - 105.83
     - 87.77
     - 87.90

Leakage is 1.84 mW in each, almost all of it the SRAMs'. From 1.0 to 1.1,
a repeated feature read leaves its macro's clock closed, and register clock
gates serve up to 16 registers each (runs/power_recovery.rst). In 1.2 the
spare cells draw 0.17 mW, nearly all of it the 94 spare flops' clock pins,
and the clock tree, rebuilt round them, 0.27 mW more
(runs/spare_cells.rst).

Clocks
------

- clk_core is the NPU clock, 678 ps (1.475 GHz).
- clk_cfg must be clk_core divided by two (1,356 ps, with the 50% duty that
  the constraints assume), with its rising edges on rising edges of
  clk_core at the block's pins. The divider may start on either clk_core
  edge. The block has no synchronizer between
  the two. Paths between them are timed as synchronous, the tightest in one
  clk_core period, so any phase error between the two pins comes out of
  those paths. We recommend that the SoC derive clk_cfg from clk_core with a
  divider clocked by clk_core and balance the two to the pins.
- The rising edges of clk_cfg must reach its pin within 20 ps of the
  matching clk_core edge at its pin, either way, at each instance. The
  derivation of this limit is in doc/specification.rst, section Pin skew.
  The constraints of both modes time every path between the two domains
  with this skew on top of the clock uncertainty (40 ps for setup and 28 ps
  for hold in place of 20 ps and 8 ps). Every such path runs from a
  register to a register with no logic between them, except the five from
  the clk_core reset register into the synchronous reset of cfg_awready,
  cfg_wready, cfg_bvalid, cfg_arready and cfg_rvalid.
- The constraints carry 20 ps of setup and 8 ps of hold uncertainty on each
  clock. The jitter of the SoC's clocks must fit within them.
- In shift mode both clock ports must carry the same 100 MHz shift clock,
  in phase within the same 20 ps, with scan_en high. The clk_cfg branch
  must therefore bypass the divider in shift mode.

Reset
-----

- rst_n is active low and asynchronous at the pin. The block synchronizes
  it to clk_core with two flip-flops, so the SoC can drive it from any
  source. It has no hold requirement at the pin.
- rst_n must stay low for at least 16 clk_core cycles, with both clocks
  running.
- There is one reset for both clock domains. The block is in reset at most
  six clk_core edges after rst_n falls and out of it at most six edges after
  rst_n rises. No port accepts a transfer in between, and the handshake
  outputs are low.
- A stream partner that is not reset with the block realigns on its own
  tlast. After reset no keyframe has been seen and both pending counts are
  zero, so the beats that it sends up to that tlast are taken and dropped,
  and a cut map or list sets error 4 or 6.
- The decoder must hold mv_tuser low on every beat except the first beat of
  a keyframe field. After a reset the block takes the first beat that it
  receives as the first beat of a field, and reads mv_tuser from it.
- The ROI packet that was leaving is cut without roi_tlast. The NPU must
  drop a packet that a reset interrupts. The next packet always opens with
  a header beat (roi_tuser high).
- After reset the block requests a keyframe at the end of the first field,
  unless that field is itself a keyframe field.
  No pass runs until a keyframe field and its map and list have arrived.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, and
every output except scan_out comes straight from a register. The block
assumes a BUFx2_ASAP7_75t_R driving each input and 10 fF on each output.
Hold is checked with no delay outside the block. The values are those of
constraints/func.sdc and constraints/shift.sdc.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Budget outside the block, func
     - Budget outside the block, shift
   * - mv\_
     - clk_core
     - 305 ps of 678, each way
     - 4 ns of 10
   * - det\_, feat\_, roi\_
     - clk_core
     - 270 ps of 678, each way
     - 4 ns of 10
   * - infer_req
     - clk_core
     - 370 ps of 678
     - 4 ns of 10
   * - cfg\_
     - clk_cfg
     - 745 ps of 1,356, each way
     - 4 ns of 10
   * - scan_in, scan_out
     - clk_core
     - 339 ps of 678
     - 4 ns of 10
   * - rst_n
     - none
     - asynchronous
     - asynchronous

In functional mode the chains carry no data, but their end registers are
clocked, so the scan ports keep half a clk_core period outside the block.
Inside the block the rst_n wire to the first synchronizer stage is held
within 678 ps, which keeps the six-edge reset latency. In run S9 the
registers on port paths stood within 30.4 ps of the mean clock arrival
(15.5 ps in S8), against sign-off's 33.9 ps.

Hold margin
-----------

A flat SoC run can find hold inside the block a few ps worse than the block's
own run, and 4 to 6 ps has been seen on this platform. The flow repairs hold
at both corners with a margin of 10 ps after the clock tree and again after
routing (HOLD_SLACK_MARGIN in flow/config.mk). On sign-off's parasitics
about 8 ps of it is kept.

.. list-table::
   :header-rows: 1

   * - Check, run S9
     - Slack (ps)
   * - setup at SS, func
     - +8.7
   * - hold at SS / TT / FF, func
     - +17.1 / +13.5 / +8.8
   * - setup at SS, shift
     - +633.2
   * - hold at FF, shift
     - +8.8

The worst hold path of run S9 is a scan path inside clk_core, from
g_lane[1].u_lane.product_vector_two[13] into the SI pin of
g_lane[1].u_lane.product_vector_zero[13]. The flow's routed report read the
same +8.8 ps at FF. The block therefore keeps 8.8 ps of hold at FF for the
4 to 6 ps that a flat run can take, about 3 ps to spare (9.8 ps in S8).

Scan
----

- There are 16 chains, from scan_in[n] to scan_out[n]. In shift mode both
  clock ports carry the same 100 MHz shift clock in phase (Clocks) and
  scan_en is high.
- scan_en selects the scan input of the scan flops and is the test enable
  of the clock gates, so all gates are open during the shift. It is
  buffered inside the block. The constraints hold it constant in each mode,
  so its changes are not timed, and the SoC should change it only while
  both clocks are stopped.
- Where a chain passes between clk_cfg and clk_core registers, a lockup
  latch (DLLx1_ASAP7_75t_R, named scan_lockup\_*) sits at the change.
- The kit's scan flop has only QN, so each chain inverts at every flop and
  the polarity at scan_out follows the chain's length.
- In the RTL scan_out is tied low. The chains are stitched by location after
  placement, so their lengths belong to a layout.

``make place`` copies the chain report of the current layout to
build/kingklip_roi/scan_chains.rpt, and scripts/check_chains reads the
chains from the DEF.

.. list-table::
   :header-rows: 1

   * - Chains, run S9
     - Value
   * - length
     - 718 to 719 flops each, 0.14% apart
   * - lockup latches
     - 2, in chain 15, the only chain that changes clock
   * - polarity at scan_out
     - 2 chains true (718 flops), 14 inverting (719 flops)

Decoder and NPU
---------------

- The NPU's credit count assumes that a bin is written into the output
  buffer at most 12 cycles after the feature SRAMs capture the address of
  its last sample. The block takes 8 cycles at every LANES, and an RTL
  assertion checks the bound in every testbench run.
- The output buffer holds 64 words, so roi_tready may stay low for any time.
  The pass pauses and no result is lost.
- During a pass mv_tready, det_tready and feat_tready stay low. A pass of
  256 tracks at 392 cycles a track (bench_track_cycles, run S9) takes
  100,352 clk_core cycles, about 68 us, and the decoder and the NPU must be
  able to wait that long.
- Each keyframe field expects one feature map and one detection list. A map
  cut short (error 2) ends that wait but loads nothing valid, so no pass runs
  until the map of a later keyframe arrives complete. The next request comes
  at the programmed interval. STATUS shows the maps and lists pending.
- At most 15 keyframe fields may wait for their map and list. The pending
  counts stop at 15, so the map and list of a sixteenth waiting keyframe
  are dropped (errors 4 and 6), and the next pass pools the fifteenth
  keyframe's features at its boxes, moved by the motion since the
  sixteenth.
- A keyframe's map and list must not start before the decoder has sent that
  keyframe field's first beat. A map whose first beat is taken on or before
  the edge of that beat finds a count of zero and is dropped (error 4), and
  the keyframe then waits for a map that does not come. A map or list whose
  first beat is taken on any later edge counts for the keyframe.
- A map or list that arrives when none is expected is taken and dropped with
  error 4 or 6, so the NPU does not stall.
- infer_req is a one-cycle pulse on clk_core, and CAUSE gives its cause.

Review findings R17, R18 and R20 (doc/design_review.rst) leave three rules
that no test inside the block can show, and the SoC must keep them:

- R17. After a reset of this block alone, the NPU must cancel every
  inference requested before the reset and drop its map and list. The block
  cannot tell them from the loads of the keyframe that it next sees, and
  would pool that keyframe's displacements with the older boxes and
  features.
- R18. The NPU must take ROI output independently of its own feature and
  detection sends. A pass holds feat_tready and det_tready low until its last
  bin is in the output buffer, so an NPU that waits to finish a map before it
  drains roi\_ data stops both sides. When a pass ends with a field, a map
  and a list all waiting, the block takes the field's first beat and counts
  it before it takes any beat of the map or the list. A field is waiting
  when mv_tvalid is high on the first edge after the pass on which
  mv_tready is high.
- R20. The NPU's network decides where feature position (x, y) sits in its
  32 x 32 pel cell, and the NPU's software picks the same convention with
  FEATURE_ORIGIN (Feature origin setting). A release 1.2 part (ID version
  1) has the centre only, at pel (32x + 16, 32y + 16), so a network trained
  with positions at the corner, at pel (32x, 32y), needs release 1.2.1. The
  convention must be confirmed at integration.

Feature origin setting
----------------------

Release 1.2.1 adds FEATURE_ORIGIN, bit 5 of INTRA_THRESHOLD (0x08), so that
one part serves a network trained with either convention. The change is
made in the metal layers of release 1.2's layout (Metal-only changes).
doc/interface.rst (Registers and Feature map) specifies it.

- Software tells the parts apart by the version field of ID (bits 15:8).
  Release 1.2.1 reads 2. Release 1.2 reads 1, has the centre only, and
  keeps bit 5 of INTRA_THRESHOLD at zero.
- At 0 feature position (x, y) is the centre of its cell, at pel
  (32x + 16, 32y + 16), as in release 1.2. At 1 it is the cell's corner, at
  pel (32x, 32y).
- The bit shares byte 0 with the threshold, so a write with cfg_wstrb[0]
  set writes both. Software that changes the bit writes the threshold with
  it.
- A pass uses the value that stood when the pass began, so no pass mixes
  the two conventions. A write takes effect at the first pass that begins
  two clk_core edges or more after it, and a write during a pass at the
  next pass. INTERVAL and INTRA_THRESHOLD still take effect at a field
  end.
- Reset gives 0, the centre. Software that needs the corner writes the bit
  again after every reset of the block, before the first pass, which waits
  for a keyframe field with its map and list.

Lane slice placement
--------------------

flow/lane_slices.tcl is handed over with the layout, so that a rebuild from
the netlist keeps the lane datapath as bit slices. It runs as the flow's
PRE_GLOBAL_PLACE_TCL hook.

- It reads the lane band from LANE_BAND_X0, LANE_BAND_Y0, LANE_BAND_X1 and
  LANE_BAND_Y1 in flow/config.mk (230.904, 94.88, 570.928 and 129.88 um),
  as Tcl globals or from the environment. Without them it takes the band
  from the placed feature row. flow/floorplan.tcl stops when the band no
  longer matches the feature row, so a change that moves the row must move
  the band too.
- It finds the slice registers by name, the flops under
  ``g_lane[N].u_lane``, and takes each one's stage column from its base name
  (input\_*, product\_*, corner\_*, accumulator and bin\_*, result) and its
  bit from its last index, counted within the corner's word for the packed
  lane inputs. A lane register with any other base name stops the script.
- On a database without lane regions it cuts the band into one fenced region
  a lane (lane_0 to lane_15), places each lane's registers in its region with
  one row group a bit and the stages in columns, and fixes them. It then
  fences the lane's other logic to the region and writes the record
  lane_slices.txt, which ``make place`` copies to build/kingklip_roi/.
- On a database that already holds the regions it places nothing. It only
  adds to each fence the cells that repair put into the lane.

After an ECO that moves or renames slice registers, the placement stage is
run again (``make place`` and the stages after it). It starts from the
floorplan database, which holds no regions, so every slice register is placed
again and a new record is written. The script can instead be sourced on the
ECO database before legalization only if that database holds no lane
regions. Otherwise it places nothing, and check_slices reports each moved
or renamed register.

scripts/check_slices confirms the slices in a placed or routed DEF against
the record. ``make route-checks`` runs it on the final layout as

::

    python3 scripts/check_slices build/kingklip_roi/final.def \
        --record build/kingklip_roi/lane_slices.txt

and ``make slices-check`` runs it on place.def. The record defaults to
lane_slices.txt beside the DEF. It checks that

- each recorded region is in the DEF with the recorded box and is a fence,
- each recorded register is in the DEF, fixed, at the recorded position and
  orientation, inside its lane's region and in its lane's group,
- each flop under ``g_lane[N].u_lane`` in the DEF has a recorded position.

It prints the register count of each lane and a PASS line, or the failures.
It exits with 1 on any failure and with 2 when the DEF or the record cannot
be read or the record is empty. In run S9 all 3,952 slice registers were in
place and fixed.

Estimates
---------

The kit gives each SRAM a single typical Liberty view, used at every corner
and derated by 10% in place of 5%. The figures below rest on it and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
   * - power (Power)
     - the SRAMs' power is the specification's estimate, not a corner view
   * - IR drop and the SoC grid's share (IR drop)
     - judged at that power
   * - slack of the paths that start or end at an SRAM (Hold margin)
     - the SRAM access, setup and hold are the typical view's at SS and FF
   * - SRAM input hold met by the early SRAM clocks
     - the 50 ps SRAM hold is the typical view's

What the timing models cannot carry
-----------------------------------

The Liberty models at SS and FF describe the block at its pins. They cannot
carry

- the paths inside the block, from register to register,
- the paths between clk_core and clk_cfg registers, whose slack depends on
  the skew between the two clock pins,
- the timing inside the SRAMs, which rests on the typical view.

The SoC therefore keeps the 20 ps pin skew limit with its clock tree and
the port budgets at the pins. It keeps the hold margin (Hold margin) by
timing the block flat at FF, with its netlist and SPEF.

Hand-off views
--------------

``make views`` builds every view of release 1.2.3 from its final layout
under build/views/, and ``make signoff`` builds them before the sign-off
run. The abstract and the models of 1.2.3 are committed in views/, those
of 1.2.1 in views/1.2.1/ (written at 82115a2); 1.2.2's are those of
f8082d8. 1.2.2 and 1.2.3 are new layouts, so their models are not 1.2.1's:
the pins keep their groups, layers and edges, but every timing arc and pin
capacitance is the new layout's. 1.2.3's abstract is 1.2.2's. Each scan_in
pin drives a buffer beside it, so its capacitance in 1.2.3's models is
1.1 to 1.3 fF, against 2.5 to 7.4 fF in 1.2.2's, whose scan ports' setup at FF
stood 2.04 ps off the block (limit 1.65 ps). 1.2.3's models match the
block within 1 ps or 1% on all 52 figures (S18).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - merged GDS with fill
     - kingklip_roi.gds
     - the flow's GDS merge, copied
   * - LEF abstract
     - kingklip_roi.lef (also in views/)
     - the router's abstract writer, with pins where they are placed, the
       M9 supply straps as pins and obstructions over M1 to M8
   * - Liberty at SS and FF
     - kingklip_roi_ss.lib, kingklip_roi_ff.lib (also in views/)
     - the timer's model writer, in a session of its corner alone, with
       that corner's parasitics and no driving cell on the clock ports
   * - netlist
     - kingklip_roi.v
     - written from the final database, with the scan chains
   * - parasitics of SS and FF
     - kingklip_roi_ss.spef, kingklip_roi_ff.spef
     - the open extraction engine with the platform's rules, a session
       for each corner
   * - constraints of func and shift
     - kingklip_roi_func.sdc, kingklip_roi_shift.sdc
     - each mode read behind the routed tree and written back, with no
       source of another file, no path of this machine and every reference
       resolved
   * - slice placement script
     - flow/lane_slices.tcl
     - see Lane slice placement

The abstract and the two models are committed in views/ because the SoC
team reads them most, and they are small (84 kB and 1.4 MB each). Sign-off's
rebuilt check shows them equal to the ones built from the signed layout.
The GDS, netlist and parasitics stay in the build folder. ``make
views-compare`` times each model in a one-instance wrapper against the
routed netlist with its parasitics under the same port constraints, and in
run S18 all 52 figures (setup, hold and clock-to-output of each port group
at SS and FF) agreed within 1 ps or 1%.

Metal-only changes
------------------

From release 1.2 the block carries 94 groups of spare cells, so that a
functional change found after the base layers are fixed can be made in the
metal layers alone. The specification (Spare cells) gives the plan. Every
cell of the design has a group within 30 um (``make spares-check`` gives
the figure of each run), and every lane's region has a group of its own.

.. list-table::
   :header-rows: 1

   * - In each group
     - In the block
   * - 2 INVx2, 1 BUFx4
     - 188, 94
   * - 1 each of NAND2x2, NOR2x2, XOR2x2, XNOR2x2, AO21x2, OA21x2, AO22x2
     - 94 each
   * - 2 each of AND2x2, OR2x2
     - 188 each
   * - 1 SDFHx1 scan flop, on an ungated leaf of clk_cfg in the five west
       groups and of clk_core in the others
     - 5 on clk_cfg, 89 on clk_core
   * - 1 TIEHIx1, 1 TIELOx1
     - 94 each

What the spares allow:

- A settings bit in cfg_regs with its read-back, or a change to a decode
  or an enable, in the west groups.
- A term of the sampler's address arithmetic, a lane's control, or a
  scheduler compare, from the groups beside that logic, a few bits wide.
- A new state bit, as a flop that loads through an AO22 and holds its
  value. The spare flops are ungated, so a register that must keep its
  value uses the AO22 as its enable.

What they do not allow: a new port, memory or clock gate, a change to a
datapath wider than the neighbouring groups can take, or a change that
needs a cell the mix does not hold. Such a change needs a new layout.

A change is asked for as an RTL change against the released RTL, with a
test that fails without it. We apply it as a patch to a copy of the
release, map the changed logic onto the nearest spares in the routed
database, take their inputs off the tie nets and route the changed nets
alone, with every other net held as it was, on M1 to M7 at most. Every
cell, fill cell and tap stays where it is, and M8 and M9 are not touched,
so the new GDS differs from the release in the signal metals and their vias
alone. The change then has a sign-off run of its own with the block's
limits and a list of what must stay frozen, and the views are delivered
again. Release 1.2.1 was made this way. It took 22 spares in 5 groups,
rerouted 45 nets on M2 to M4 and changed 7 masks (M1, V1, M2, V2, M3, V3
and M4), and left 1,388 spares (runs/feature_origin.rst).

Compact derivative
------------------

The compact derivative (compact 1.0.1) is for an SoC floorplan that can
give the block a squarer slot. Its function and ID version are releases
1.2.2's and 1.2.3's (ID version 2, FEATURE_ORIGIN included, the load order of
eco/load_order.patch), and its ports, stream formats,
registers, clocks, reset, modes and port budgets are those of this document
and doc/interface.rst. Its aspect is about 1.48:1, not the specification's
4:1, so it is not signed off against the specification's outline, and a
floorplan that needs the 4:1 block takes release 1.2.3.

.. list-table::
   :header-rows: 1

   * - Item
     - Specified block (1.2.3)
     - Compact derivative (compact 1.0.1)
   * - die
     - 685.8 x 171.45 um, 117,580 um2
     - 340.902 x 230.31 um, 78,513 um2
   * - core
     - 683.1 x 168.75 um, inset 1.35 um
     - 338.202 x 227.61 um, inset 1.35 um
   * - aspect
     - 4:1
     - 1.48:1
   * - orientations
     - R0, MX, MY, R180 (Outline and orientation)
     - the same, for the same reasons
   * - power on the workload
     - 90.7 mW (S18)
     - 97.0 mW (S16)
   * - views
     - views/
     - views/compact/

Its pins keep their groups, layers and edges. Only their spans differ, and
the NPU groups run roi\_, det\_, feat\_ from west to east. Spans are the
pin centres of compact 1.0 in R0 from the west die edge (run S12), within
the spans the settings allow, and exact positions are in the LEF abstract
(views/compact/kingklip_roi.lef).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge in R0
     - Layer
     - Pins
     - Span
   * - mv\_ (decoder)
     - north
     - M5
     - 68
     - 14.6 to 101.4 um, over the motion column
   * - roi\_ (NPU)
     - south
     - M5
     - 132
     - 79.3 to 95.6 um, in the span from 40 um west of the output buffer
       to its east side
   * - det\_ (NPU)
     - south
     - M5
     - 67
     - 140.0 to 146.6 um, in the span 10 um past each side of the track
       table
   * - feat\_ (NPU)
     - south
     - M5
     - 131
     - 185.3 to 300.9 um, under the feature banks
   * - cfg\_, clocks, reset, scan_en, infer_req, scan_in, scan_out
     - west
     - M4
     - 135
     - as for the specified block, over the 230.31 um edge
   * - none
     - east
     -
     - 0
     -

The supply pins are on M9. The M8 and M9 mesh is denser than the specified
block's, with M8 straps 1 um wide at a 5.4 um pitch and M9 straps at a
21.6 um pitch (10.8 and 43.2 um in the specified block), so that the static
drop stays within 3% on the smaller core. The SoC grid joins it as
described in Supply pins and the SoC grid.

1.6 GHz grade
-------------

The 1.6 GHz grade (compact-fast 1.0.1, and 1.0 before it) is the compact
derivative for an SoC that runs the NPU at 1.6 GHz. Its outline,
orientations, pins and supply pins are compact 1.0's, and its ports and
stream formats are those of doc/interface.rst. It shares compact 1.0's
outline miss against 4:1. The grade's figures are taken from its release
records, runs/compact_fast_1_0_1.rst (S14) and runs/compact_fast.rst (S13).

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative (compact 1.0)
     - 1.6 GHz grade (compact-fast 1.0.1)
   * - clk_core
     - 678 ps (1.475 GHz)
     - 625 ps (1.6 GHz)
   * - clk_cfg, clk_core divided by two
     - 1,356 ps
     - 1,250 ps (800 MHz)
   * - pin skew between the two clock pins
     - 20 ps either way
     - 20 ps either way
   * - power on the workload
     - 97.0 mW (S16)
     - 100.8 mW (S17), goal at most 102.8 mW
   * - views
     - views/compact/
     - views/fast/

The rules of Clocks hold with the grade's periods. ``make views
OUTLINE=fast`` writes the grade's views from its final layout, as for the
other products, and the LEF abstract and the Liberty models at SS and FF are
committed in views/fast/.

What differs from compact 1.0:

- Period. clk_core runs at 625 ps and clk_cfg at 1,250 ps. The rst_n wire
  is held within one clk_core period, 625 ps, which keeps the six-edge reset
  latency, and in functional mode the scan ports keep half a period,
  312.5 ps, outside the block.
- Port budgets. The budgets outside the block are those of Port budgets,
  in absolute time, so the SoC side keeps what it had and the block keeps
  53 ps less inside on every clk_core port and 106 ps less on cfg\_.
- SLVT cells. Timing repair may use SLVT cells, at most 25% of the
  standard cells. Flops and clock buffers stay on RVT and LVT.
- SRAM clock gates. Each stands beside its macro on a clock branch of its
  own.
- RTL. The grade carries a change set on top of 1.2.2's RTL. The cycle-level
  effect of each change is given in doc/specification.rst, section 1.6 GHz
  grade.

The power goal keeps the energy a cycle of the block's 98.0 mW goal,
because the SRAM estimates and the SRAM leakage do not scale with the clock
(doc/specification.rst, 1.6 GHz grade). The block's own static drop is
2.17% on VDD and 2.67% on VSS (S17), against 2.10% on VDD and 2.21% on
VSS in compact 1.0.1 (S16), so the SoC grid has that much less of the 3%
for the grade.

Each scan_in pin of the grade drives a buffer beside it, so its
capacitance in the timing models is about 1.1 fF at SS, and the models
match the block on every port group. The views in views/fast/ are
compact-fast 1.0.2's, a new layout of the load-order RTL; those of 1.0 and
1.0.1 are in their release commits, 7a89c49 and 0dc13e4.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - outline
     - the specification's goal is a die of at most 80,700 um2. Run S9's
       die is 117,580 um2 (685.8 x 171.45 um), 42.1% utilized, because the
       upright 2048x39 banks set its height. Turned, they have no pin
       access with the kit's vias or with a via of our own
   * - hold margin for a flat SoC run
     - +8.8 ps at FF in run S9, about 3 ps above the 4 to 6 ps that a flat
       run can take
   * - R17 and R20
     - NPU rules, to be confirmed at integration

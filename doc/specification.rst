kingklip_roi specification
==========================

kingklip_roi moves the last CNN detections of one image sensor with the
video decoder's motion vectors and pools their keyframe features again for
the NPU, so that the NPU can skip full inferences between keyframes. The SoC
has two instances, one per sensor, each between the video decoder and the
NPU. The block runs on the NPU clock (clk_core, 1.475 GHz) and its settings
on clk_cfg, which is clk_core divided by two. Ports, stream formats and
registers are in doc/interface.rst.

Operation
---------

- A keyframe field restarts the displacement store. Its words are written as
  zero, without a read, whatever the vectors say.
- Every other field adds its vectors into the store. An intra macroblock
  keeps its displacement and counts one more intra field.
- Each keyframe field opens an epoch. On its first beat it adds one to the
  count of pending feature maps and one to the count of pending detection
  lists (each saturates at 15). Each complete map or list takes one off its
  own count.
- A map or list whose first beat comes while its count is zero is taken and
  dropped with a sticky error, so the NPU never stalls. The count includes
  every keyframe field whose first beat was taken on an earlier edge.
- Before the first keyframe field after reset, fields are taken and dropped.
- The end of a later non-keyframe field starts a pass when both counts are
  zero and the track count is not zero. A pass takes tracks 0 to count-1
  through box propagation and ROI align. During a pass mv_tready,
  feat_tready and det_tready are low, because the pass reads all three
  stores.
- A field ends after its last write into the displacement store, on the
  edge that the interface gives (kingklip_roi interface, Field end).
- After a pass mv_tready rises first. feat_tready and det_tready stay low
  until the block has taken a field's first beat, or has seen an edge with
  mv_tready high and mv_tvalid low, and they rise two edges later. A
  keyframe field that the decoder offers when mv_tready rises is therefore
  counted before any beat of the map and list that waited on the same pass,
  which then count for it.

Framing errors
~~~~~~~~~~~~~~

Every input stream realigns on its tlast, so the beat after a tlast always
starts a new field, map or list.

- A tlast before beat 4,079 of a field ends it at once (error 0). The rest of
  a normal field counts as zero motion. The rest of a keyframe field is still
  written as zero before the next field is taken.
- A field or map without tlast on beat 4,079 keeps its first 4,080 beats,
  drops the rest up to its tlast (error 1 or 3), and ends at the tlast. Such
  a map counts as loaded.
- A tlast before beat 4,079 of a map ends it at once (error 2). A short map
  still takes one off the map count, so the keyframe stops waiting for it,
  but it clears the flag that marks the feature store valid. Only a complete
  map sets the flag, and a pass needs it as well as both counts at zero.
- A list with more than 256 loadable beats keeps the first 256 (error 5) and
  counts as loaded at its tlast.
- Errors 0 and 1 are set for fields dropped before the first keyframe field
  too, but a map or list dropped at a count of zero sets only error 4 or 6,
  whatever its length.
- After a short map no pass runs until the map of a later keyframe
  arrives complete. Were the count left as it was, every later keyframe
  would add one and take one off, the count would never reach zero, and no
  pass would run until a reset.

Motion accumulation
-------------------

The displacement store holds one 39-bit word per macroblock,
``{intra_count[6:0], dy[15:0], dx[15:0]}``, with dx and dy signed quarter
pel. Macroblock m is word m div 4 of bank m mod 4, in four 2048x39 SRAMs.
Words 8,160 to 8,191 are never read or written.

For each macroblock of a non-keyframe field, with vector (vx, vy):

- With intra set, dx and dy stay and
  ``intra_count = min(intra_count + 1, 127)``.
- Otherwise ``dx = clamp(dx + vx, -32768, 32767)``, dy likewise, and the
  intra count stays.

A keyframe field writes the 8,160 macroblock words as zero.

Track table
-----------

256 tracks in one 256x128 SRAM. Which words are live is held in a track
count register (0 to 256), not in the SRAM, which has no reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0, 21:11, 32:22, 43:33
     - keyframe box x0, y0, x1, y1, whole pel
   * - 58:44, 73:59, 88:74, 103:89
     - current box x0, y0, x1, y1, 1/16 pel
   * - 111:104
     - confidence
   * - 123:112
     - ID
   * - 127:124
     - zero

A list whose count is not zero is loaded from track 0 up. Each loadable beat
(x1 >= x0 and y1 >= y0) is clipped, ``x = min(x, 1919)`` and
``y = min(y, 1087)`` for both corners, and written with its current box set
to 16 times its keyframe box. At the list's tlast the track count becomes the
number of tracks loaded. A dropped list leaves the table and the count as they
were.

Box propagation
---------------

For track t with keyframe box (x0, y0, x1, y1) in whole pel:

- Grid: ``gx[i] = x0 + (((x1 - x0) * (2i + 1)) >> 3)`` and
  ``gy[j] = y0 + (((y1 - y0) * (2j + 1)) >> 3)`` for i, j in 0..3. Sample k =
  4j + i reads macroblock ``(gy[j] >> 4) * 120 + (gx[i] >> 4)``, which always
  lies in the frame because the box was clipped at load.
- Median: mdx is the lower median of the 16 dx, that is the 8th smallest
  (index 7 of the ascending order, duplicates counted), and mdy likewise.
- Current box in 1/16 pel:
  ``X0 = clamp(16 * x0 + 4 * mdx, 0, 30719)``,
  ``X1 = clamp(16 * x1 + 4 * mdx, 0, 30719)``,
  ``Y0 = clamp(16 * y0 + 4 * mdy, 0, 17407)``,
  ``Y1 = clamp(16 * y1 + 4 * mdy, 0, 17407)``. The current box is written back
  into the track word.
- Intra share: the number of the 16 samples whose intra count is not zero.
  A share of at least INTRA_THRESHOLD (not zero) triggers an intra request.

ROI align
---------

For a track with current box (X0, Y0, X1, Y1) in 1/16 pel, W = X1 - X0 and
H = Y1 - Y0. The box is cut into 7x7 bins, and each bin is sampled at 2x2
points. Point column u = 2 * bx + px and row v = 2 * by + py (bx, by in 0..6,
px, py in 0..1) lie at, in 1/16 pel,

- ``x = X0 + ((W * 2341 * (2u + 1)) >> 16)``
- ``y = Y0 + ((H * 2341 * (2v + 1)) >> 16)``

where 2341 / 65536 stands for 1/28, the spacing of 14 points.

Local displacement. The point reads the displacement word of macroblock
``(y >> 8) * 120 + (x >> 8)`` and moves back by it to the keyframe:
``xs = x - 4 * dx`` and ``ys = y - 4 * dy``.

Feature position, in 1/256 of a feature cell. FEATURE_ORIGIN
(doc/interface.rst, Registers) says where feature (x, y) sits in its
32 x 32 pel cell, and a pass uses the value that held when it began.

- Centre (0, the reset value and release 1.2's only convention). Feature
  (x, y) lies at pel (32x + 16, 32y + 16), and
  ``fx = (xs - 256) >> 1``, ``fy = (ys - 256) >> 1``.
- Corner (1). Feature (x, y) lies at pel (32x, 32y), and
  ``fx = xs >> 1``, ``fy = ys >> 1``.

Shifts are arithmetic (floor). The two conventions differ only in the half
position (256 in 1/16 pel) taken off before the shift. Then x0 and ax
follow from fx as below, and y0 and ay from fy likewise, with 8448
(33 * 256) and 32 in place of 15104 and 58.

.. list-table::
   :header-rows: 1

   * - fx
     - x0
     - ax
   * - below 0
     - 0
     - 0
   * - 15104 (59 * 256) and above
     - 58
     - 256
   * - otherwise
     - ``fx >> 8``
     - ``fx & 255``

So x0 is in 0..58 and y0 in 0..32, the fractions are u1.8 (0 to 256) and the
four neighbours always lie in four different banks. The same clamps serve
both conventions. Where xs and ys lie in the frame, a corner position
(fx / 256) runs from 0 to just under 60 and fy / 256 to just under 34.
The clamps at 59 and 33 take the part beyond the last feature, as they do
for a centre position.

Corner weights, u1.8, rounded half up:

- ``w00 = ((256 - ax) * (256 - ay) + 128) >> 8`` for (x0, y0)
- ``w10 = (ax * (256 - ay) + 128) >> 8`` for (x0 + 1, y0)
- ``w01 = ((256 - ax) * ay + 128) >> 8`` for (x0, y0 + 1)
- ``w11 = (ax * ay + 128) >> 8`` for (x0 + 1, y0 + 1)

For each channel c the bin sum S is the sum over its four points of
``w00 * f00 + w10 * f10 + w01 * f01 + w11 * f11``, with f the signed INT8
feature of channel c at each neighbour. The pooled value is S / 1024 rounded
to nearest, ties to even, and saturated to -128..127:
``q = S >> 10``, ``r = S & 1023``, q + 1 if r > 512 or (r = 512 and q odd).

Feature store
~~~~~~~~~~~~~

Position (x, y) lies in bank ``2 * (y & 1) + (x & 1)`` at index
``(y >> 1) * 30 + (x >> 1)`` (0 to 509). Each bank is two 256x256 SRAMs:
index 0 to 255 in half 0 and 256 to 509 in half 1 at index - 256. A word holds
the 32 channels of a position, channel c in bits 8c+7:8c. The four neighbours
of a point are in four different banks and are read on one edge.

A macro keeps its last read word on its outputs while its clock is closed. A
read whose {half, index} equals the previous read of the same bank is
therefore not sent to the macro, and the word that the macro holds is used,
unless that macro was written or reset since its last access. Both groups of a
point read the same four words, and neighbouring points mostly share
corners, so 81.3% of feature reads are repeats in test=workload (652,929
of 802,816 reads). The sampler compares each bank's
next address with its previous one and passes the result to the feature store
as a registered flag beside the address, so the compare adds no logic to the
path from the long address wires to the SRAM clock gates. Which reads are
repeats is not visible at the ports.

Lanes and groups
~~~~~~~~~~~~~~~~

LANES (4, 8 or 16, and 16 as built) lanes each take one channel at a time. The
32 channels form G = 32 / LANES groups, group g holding channels
g * LANES to g * LANES + LANES - 1, and lane l taking channel g * LANES + l.
A point takes G cycles, one feature read per group, a bin 4 * G and a track
196 * G (392 at LANES = 16).

The sampler does not move data between banks. It gives each bank the weight
of the neighbour that it holds, by the parity of (x0, y0), and the sum is the
same.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - feature SRAMs capture the bank addresses
   * - E1
     - read register beside each bank pair, after the half and group select
   * - E2
     - lane input register, after transport
   * - E3
     - four products in carry-save form, from Booth-recoded weights
   * - E4
     - four-corner sum
   * - E5
     - bin accumulator
   * - E6
     - divide by 1,024, round to nearest even, saturate
   * - E7
     - collector word register beside the output buffer
   * - E8
     - output buffer write

Bin latency is counted from the edge at which the feature SRAMs capture the
address of the bin's last sample (the last channel group of its last point)
to the edge at which the output buffer writes the bin. It is 8 cycles for
every legal LANES, against the limit of 12. The local displacement read
comes before that address, because it decides it, and is not counted.

Each track's header word enters the output buffer ahead of its first bin and
after the previous track's last bin. A track whose bins meet no stall takes
exactly 196 * G cycles from its first feature read to its last, with no gap
between tracks.

Units
-----

The block is one level, with one module a file. The units below are
instantiated once each in kingklip_roi, except the lane, which is
instantiated LANES times (``g_lane[l].u_lane``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - configuration
     - cfg_regs
     - clk_cfg
     - AXI4-Lite slave and the settings registers. Status is read as levels
       from clk_core registers
   * - scheduler
     - scheduler
     - clk_core
     - keyframe epochs and pending counts, pass start, field counter,
       inference request, status and sticky errors
   * - motion accumulator
     - motion_acc
     - clk_core
     - four 2048x39 SRAMs, read-modify-write per macroblock, read ports for
       the box propagator and the sampler
   * - track table
     - track_table
     - clk_core
     - one 256x128 SRAM, detection loader, track count register
   * - box propagator
     - box_prop
     - clk_core
     - 16 displacement reads per track, lower median per component, clip,
       intra share
   * - feature store
     - feature_store
     - clk_core
     - eight 256x256 SRAMs, write assembly, half and group select, read
       register
   * - ROI sampler
     - roi_sampler
     - clk_core
     - bin and point walk, local displacement, bank addresses, corner
       weights, output buffer credits
   * - ROI lane
     - roi_lane
     - clk_core
     - four products, four-corner sum, bin accumulators, rounding
   * - ROI output
     - roi_out
     - clk_core
     - collector word register, 64x256 output buffer, ROI stream

SRAMs, clock gates and the reset synchronizer sit behind wrappers, so no
unit instantiates a kit cell or macro itself.

- sram_2048x39, sram_256x128, sram_256x256 and sram_64x256 each hold one
  macro and the clock gate of its clock, which opens only on the access
  enable.
- clock_gate holds the kit's ICG (ICGx1_ASAP7_75t_L), with its test enable
  on scan_en. Its only users are the four SRAM wrappers, which tie its
  hold-open input low, because a macro has no reset.
- reset_sync holds the two synchronizer stages and the output register of
  the reset.

Register clock gates elsewhere are inferred by synthesis from the register
enables, as ICGx2 (LVT) gates of at most 16 registers. A register with a
synchronous reset loads while it is in reset, so its gate opens then and
the register sees the reset edge. A gate's clock pin (2.27 fF) loads the
tree like four or five register clock pins (0.49 fF), so gates of about
seven registers, with a tree buffer behind each, cost the tree more than
they saved.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Kit macro
     - Size (um)
     - Use
   * - 4
     - fakeram7_2048x39
     - 20.33 x 166.6
     - displacement store, bank m mod 4
   * - 1
     - fakeram_256x128
     - 16.72 x 84.0
     - track table
   * - 8
     - fakeram7_256x256
     - 33.25 x 84.0
     - feature store, four parity banks of two halves
   * - 1
     - fakeram7_64x256
     - 33.25 x 46.8
     - output buffer

The 14 macros cover 38,852 um2. They are single-port with no write mask, so
every write is a whole word. The word formats are given under Motion
accumulation, Track table and Feature store. An output buffer word holds one
header (bits 87:0 of its beat) or one bin (channel c in bits 8c+7:8c). Its
kind and its end-of-track flag are kept in registers beside the buffer.

The kit gives each macro a single typical Liberty view, with 218 ps from
clock to output and 50 ps of setup and hold at every corner. Sign-off
derates these instances by 10%, and every figure that rests on them is
marked as an estimate. Each clock edge, rising or falling, costs 1.345 pJ
whether or not the macro is enabled.

The kit ships no simulation model for fakeram7_64x256. We simulate all four
macros and the ICG with our own behavioural models in tb/models.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - clk_core
     - 678 ps (1.475 GHz)
     - NPU clock
     - every unit except cfg_regs
   * - clk_cfg
     - 1,356 ps
     - clk_core divided by two outside the block, rising edges aligned
     - cfg_regs

- clk_cfg is synchronous to clk_core. Paths between the two are timed as
  synchronous paths, the tightest in one clk_core period, and there is no
  synchronizer between them. Status and sticky errors are clk_core
  registers read as levels, and an ERROR clear reaches clk_core as a toggle,
  so no one-cycle event can fall between clk_cfg edges.
- Each setting is taken by a plain clk_core register in the scheduler
  before any use, and each status field by a plain clk_cfg register in
  cfg_regs ahead of the read multiplexer, so these crossings run from a
  register to a register with no logic between them. The only crossings
  with logic run from the clk_core reset register into the synchronous
  reset of cfg_awready, cfg_wready, cfg_bvalid, cfg_arready and cfg_rvalid.
  The crossing paths carry the pin skew below on top of the uncertainty
  with most of their period to spare, and their hold is met by buffers on
  short wires.
- Clock gating is used throughout. Every SRAM clock is gated on its access
  enable, in the feature store only the addressed half of a bank pair is
  clocked, and a repeated feature read (Feature store) does not clock the
  macro at all. Budgets gives the power figures behind this.
- Both clocks enter on the west edge. The clk_core tree runs as a spine
  along the long axis, west to east, and feeds each region from it.
- The clk_cfg registers stay in the west strip. Their tree is balanced to
  the clk_core tree at the registers that exchange data between the
  domains.
- The SRAM clock pins are taken off the tree builder and hung on the
  register tree after it is built. Each SRAM clock arrives early by at least
  45 ps at FF (about 85 ps at SS), measured at the macro after its clock
  gate, so the SRAM input hold of 50 ps is met by the tree and not by hold
  buffers. After the tree, each SRAM's arrival against its launching
  registers is reported at both corners.
- Registers on port paths stay within 5% of the clk_core period
  (33.9 ps) of the mean clock arrival, from which the port budgets count.

Pin skew
~~~~~~~~

The SoC derives clk_cfg from clk_core with a divider and brings the two to the
block's pins on separate branches. We allow 20 ps between the matching rising
edges at the two pins, either way, which is what such a pair of branches can
hold after balancing:

.. list-table::
   :header-rows: 1

   * - Part
     - Allowance (ps)
   * - divider clock to output against the delay cell that matches it on
       the clk_core branch, SS to FF
     - 6
   * - the unshared part of the two branches, about 200 ps of insertion at
       the 5% derate
     - 10
   * - wire and load differences between the two pins
     - 4
   * - total, either way
     - 20

The constraints of both modes time every path between the domains with this
skew on top of the clock uncertainty, in both directions and at every corner
(40 ps for setup and 28 ps for hold in place of 20 ps and 8 ps). Paths inside
either domain and the port budgets are unchanged. doc/integration.rst gives
the limit to the SoC.

Reset
-----

The reset is specified in doc/interface.rst, section Reset. There is one
reset, rst_n, for both clock domains, so no domain is ever reset alone. It
reaches every control register as a synchronous reset, because no scan flop
of the kit has an asynchronous reset. Datapath registers and SRAMs are not
reset. The track count register is, and it decides which track words are
live.

The minimum length of 16 clk_core cycles is derived from the path that the
reset takes to the last register that it must clear.

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core cycles
   * - two synchronizer stages
     - 2
   * - synchronizer output register
     - 1
   * - unit reset tree stage
     - 1
   * - two clk_cfg edges with every clock gate open
     - 4
   * - sum
     - 8

A fall of rst_n close to a clock edge can cost the first stage one cycle,
and the phase of clk_cfg can cost the clk_cfg tree stage one more. The whole
block is then in reset within 10 cycles. We double the sum to 16, so that
every register of both domains has been reset before rst_n rises, with six
cycles to spare.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - scan_en
     - Port budgets outside the block
   * - func
     - clk_core 678 ps, clk_cfg 1,356 ps
     - 0
     - as in Budgets
   * - shift
     - one 10 ns (100 MHz) clock on both clock ports
     - 1
     - scan_in and scan_out 4 ns of 10

- There are 16 chains, from scan_in[n] to scan_out[n], whose lengths differ
  by at most 5%. They are stitched by location after placement. In the RTL,
  scan_out is tied low.
- In shift mode both clock ports carry the same shift clock. Where a chain
  passes from registers of one clock to those of the other, a lockup latch
  (DLLx1_ASAP7_75t_R) is placed at the change.
- The kit's scan flop (SDFHx1_ASAP7_75t_R) has only QN, so the chains
  invert at every flop and the polarity at scan_out follows the chain's
  length.
- No scan flop has an asynchronous reset, so every register resets
  synchronously.
- No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is 4:1, set between the decoder on the north long edge and the
NPU on the south long edge. The plan's 571 x 143 um (Budgets) assumed the
2048x39 macros turned a quarter round. A placed and routed trial of the
turned column found no legal access on any of their 368 pins
(runs/turned_macro_trial.rst): the pins are 24 nm squares on M4 under an M4
obstruction that covers the whole macro, M4 is horizontal only, and every
via pad on M4 lands in the obstruction. The macros therefore stand upright
and set the height. The die is 685.8 x 171.45 um, and utilization stays
below the specification's 62% (it is listed in signoff/pending with its
figure), because the outline is the block's contract with the SoC floorplan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - mv\_
     - 68
   * - south
     - det\_, feat\_, roi\_
     - 330
   * - west
     - cfg\_, infer_req, clk_core, clk_cfg, rst_n, scan_en, scan_in,
       scan_out
     - 135
   * - east
     - none
     - 0

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
   * - west strip, 30 um
     - AXI4-Lite and settings, reset synchronizer, scan ports (scan_in[n]
       and scan_out[n] in the n-th sixteenth of the edge), infer_req
       register
   * - motion column
     - four upright 2048x39 SRAMs in two pairs, mirrored so that each pair's
       pins face a 16 um channel, with the read-modify-write logic in the
       channels and the motion input registers under the north pins
   * - track table
     - the 256x128 SRAM on the south band between the motion column and
       the feature row, with the det\_ pins below it, so that box_prop and
       the scheduler sit between the three stores they use
   * - feature row, on the south edge
     - four bank pairs, each of two halves mirrored so that their pins face
       a 14 um channel that holds the write word, the select and the read
       register
   * - lane band, above the feature row
     - sampler at the west end, lanes 0 to LANES-1 west to east in regions
       of about 21 x 35 um, collector at the east end
   * - east column
     - output buffer in the north-east corner with its pins facing the
       collector, ROI pins on the south edge below it

The plan put the track table at the bottom of the east column. Placed at
SS on one netlist, that left box_prop and the scheduler stretched over
550 um, at -37.9 ps of WNS and -596 ps of TNS, against -14.6 ps and -49 ps
with the table beside the motion column. This change is row R15 of
doc/design_review.rst.

- Each lane's pipeline and accumulator registers are placed by script as a
  bit slice in the lane's own region, one row group per bit and the stages
  in columns, and are fixed. The lane's other logic is fenced to the region.
- Lanes stay separate modules in synthesis. Their registers keep their
  names and are never merged, so the script finds them by query.
- Signals route on M1 to M7. M8 and M9 carry only power.

Power grid
----------

- The standard cell rails are on M1 and M2.
- A mesh of VDD and VSS straps on M8 and M9 covers the core, with the
  supply pins on M9.
- Every row segment gets a VDD and a VSS feed. Each channel between SRAMs
  therefore gets its own strap pair, placed by querying the macro positions,
  because a mesh pitch chosen for IR drop alone misses most 12 to 16 um
  channels.
- The macros' M4 supply pins are joined to the mesh in macro grids.
- M5 straps at a 5.4 um pitch feed the rails, and M8 straps at 10.8 um
  and M9 straps at 43.2 um (1.6 um wide) form the mesh. The stacks from M5
  to M8 have seven rows of cuts, because a taller stack breaks the deck's
  640 nm limit on vertical M6. With them, the earlier pitches of 10.8 and
  21.6 um dropped 3.96%, and these drop 2.00% (runs/signoff_second.rst).
- The flow checks the grid for unconnected supplies at the floorplan stage.

Spare cells
-----------

The layout carries groups of spare cells, so that a later functional change
can be made in the signal metals alone. A group is a small set of gates, a
scan flop and its own pair of tie cells. Every spare input is tied, every
output is left open, and the groups are spread so that any cell of the
design has one nearby. The flow adds them after global placement
(flow/spares.tcl), and ``make spares-check`` holds every placed and final
layout to this plan.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - In a group
     - Area (um2)
     - Serves
   * - INVx2
     - 2
     - 0.117
     - inversions, and the select of a 2:1 mux
   * - BUFx4
     - 1
     - 0.102
     - driving a changed net that runs to the next group
   * - NAND2x2, NOR2x2
     - 1 each
     - 0.292
     - enables and decodes of a lane's control or the scheduler
   * - AND2x2, OR2x2
     - 2 each
     - 0.350
     - a register's read select and its term in the read-back OR, a
       carry term of the sampler's address
   * - XOR2x2, XNOR2x2
     - 1 each
     - 0.321
     - a sum bit of the address arithmetic, an equality bit of a compare
   * - AO21x2, OA21x2
     - 1 each
     - 0.204
     - a carry or a magnitude compare bit, a set or clear term of a
       control flop
   * - AO22x2
     - 1
     - 0.146
     - the 2:1 mux function (with an INVx2 as select), such as a settings
       bit's write
   * - SDFHx1
     - 1
     - 0.365
     - a settings bit, a pipeline stage or a state bit
   * - TIEHIx1, TIELOx1
     - 1 each
     - 0.087
     - the group's ties, which also give a change its constants
   * - group
     - 17 cells
     - 1.983
     -

The mix covers the four changes that we expect in the field. A settings
bit in cfg_regs with its read-back takes a flop, an AO22 and an inverter
for the write, and an AND and an OR into the read multiplexer. A term in
the sampler's address arithmetic takes an XOR, an AND and an AO21 for each
bit, over two or three neighbouring groups. A lane's control takes NAND,
NOR or inverter terms and sometimes a flop, and a scheduler compare takes
an XNOR and an AND for each bit of an equality, or an XOR and an AO21 for a
magnitude bit. ASAP7 has no mux cell, so the AO22 with an inverter serves.

- Vt and drive. Every spare is LVT, one of the design's two flavors, and
  sized at x2 (BUFx4 for long nets), so that a change on a control path at
  678 ps is not lost to a weak driver. The flop is SDFHx1, the design's own
  scan flop. No spare is SLVT, and the SLVT share stays at 0%.
- Amount. 94 groups of 1.983 um2 are 186.4 um2, 2.06% of release 1.1's
  9,041 um2 of standard cells, in 1,598 cells.
- Places. The core (683.1 x 168.75 um) is cut into a grid of pitch at most
  38 um, 18 x 5 points 37.95 x 33.75 um apart, so that a point in open
  rows is at most 25.4 um from the nearest group. Each point moves to the
  nearest place in a row, at least 3 um inside the row's ends where the
  row is that long, so that points on a macro land in the channel or along
  the edge beside it. A point that lands within 19 um of a group already
  planned is dropped. The lane band is left to one group at the centre of
  each lane's region, which joins that lane's group, so the regions and the
  slices stay as they are. This gives 16 lane groups and 78 grid groups,
  with the west column's five beside cfg_regs and the scheduler. A group's
  cells must lie within 25 um of its place. In the release layout 93
  groups lie within 5 um, and the group in the 2 um rows between the first
  two bank pairs of the feature row, where the gap is full, is spread over
  22 um of it. ``make spares-check`` measures the
  largest distance from any cell to the nearest group, against a bar of
  30 um, and gives it for each unit.
- Flops. Each spare flop's clock pin joins the root of its clock before
  the tree is built, and the tree builder gives it a leaf like any
  register, ungated. A change then needs no clock wiring, for 1.8 uW a
  flop on clk_core and 0.9 uW on clk_cfg at TT (0.17 mW for the 94 in
  release 1.2). The five groups west of x = 30 um clock their flop on
  clk_cfg, for a settings bit, and the rest on clk_core. The flop's data,
  scan input and scan enable are tied low, and it stays out of the scan
  chains, which keep their 16 lengths.
- Protection. Gates and ties are dont_touch, and so are the tie nets, so
  that no repair resizes a spare, removes one or takes one for its own use.
  The flops are left free, because a dont_touch flop stops the tree
  builder. Nothing loads them, so no repair touches them either.
- Use. A metal-only change may rewire M1 to M7. M8 and M9 carry power and
  stay as they are, and so does every cell, fill cell and tap. A change
  takes a spare's input off its tie net and onto the new logic, and its
  output to the new loads.

Metal-only change: feature origin (release 1.2.1)
--------------------------------------------------

Release 1.2.1 adds FEATURE_ORIGIN (doc/interface.rst, Registers) to
release 1.2's routed layout in the signal metals alone, with release 1.2's
spare cells. The RTL change is the change set eco/feature_origin.patch,
applied to a copy, so that rtl/ stays release 1.2's and make still rebuilds
1.2's layout. The bench is 1.2's. Its runs for 1.2.1 (eco/design.json) read
eco_* case folders that the model writes at ID version 2, with the new
cases at their ends.

We put the setting in bit 5 of INTRA_THRESHOLD rather than in a new word at
0x24, because it takes fewer spare gates. The word's write enable and its
write-data bit 5 already exist as nets. A new word would take its own
address decode, and two compares to move the SLVERR bound.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Spares taken
     - Function
   * - r4c00
     - west column, beside cfg_regs
     - SDFHx1, 2 INVx2, AO22x2, 2 AND2x2, NOR2x2, OR2x2, AO21x2
     - the clk_cfg register with its write and reset, its read-back on
       read-data bit 5, and the ID version on bits 8 and 9
   * - r3c03
     - fourth row, below r4c03
     - SDFHx1, INVx2, BUFx4
     - the plain clk_core copy
   * - r4c03
     - north row, beside the scheduler's pass_active
     - SDFHx1, 2 INVx2, AO22x2, AND2x2, BUFx4
     - the pass-gated register with its hold and reset, and the select to
       both offsets
   * - r3c04
     - below the sampler's x offset
     - AND2x2, XNOR2x2
     - borrow and bit 7 of wait_x_offset
   * - r4c04
     - above the sampler's y offset
     - AND2x2, XNOR2x2
     - borrow and bit 7 of wait_y_offset
   * - all
     - 5 groups
     - 22 cells
     -

- Register. The clk_cfg flop loads through an AO22 that keeps its value
  unless word 0x08 is written with byte strobe 0, and an AND2 clears it on
  cfg_regs' reset stage. An inverter turns the flop's QN into the true
  value. A NOR2 and an OR2 put it on read-data bit 5 when word 0x08 is
  read. On a read of ID an AND2 clears read-data bit 8, and an inverter
  and an AO21 set bit 9, which turns version 1 into version 2.
- Crossing. The clk_cfg bit reaches clk_core through a plain spare flop,
  with no logic ahead of it but the inverter of the crossing, as on
  INTERVAL's and INTRA_THRESHOLD's copies. A hold buffer would be a new
  cell. So the copy is taken from a group whose clk_core leaf is among the
  earliest at FF, about 140 um from the clk_cfg flop, and the spare buffer
  of that group sits ahead of its D input. The wire and the buffer give the
  hold delay that the 28 ps of uncertainty and pin skew need.
- Pass gating. A third flop, beside pass_active, loads from the copy
  through an AO22 on every clk_core edge while pass_active is low and holds
  during a pass. An inverter gives pass_active from its flop's QN, because
  the true net is wired up to M7 in 1.2. An AND2 clears it on the scheduler's reset stage, and a
  BUFx4 drives the select from it to the offset gates in r3c04 and r4c04.
  The sampler reads only this register, so one pass never mixes the two
  conventions, and a write during a pass takes effect at the next pass.
  INTERVAL and INTRA_THRESHOLD keep taking effect at a field end.
- Offsets. In release 1.2's netlist synthesis folded the constant 128 (the
  half position in the sampler's 1/8-pel units) into a decrement of bits
  14:7 of wait_x_offset and wait_y_offset. Request bit 7 enters that
  decrement as its flop's QN, and bits 8 to 14 see it only as the borrow.
  Gating it with the select removes the borrow. On each axis an AND2 drives
  the borrow into bit 8 and up, and an XNOR2 gives bit 7, so the change
  takes 4 gates. A 2:1 mux on each of bits 14:7 would have taken 16 muxes
  and put 16 loads on the select.
- Clocks and scan. The three flops are spares on ungated leaves of their
  clocks, so no clock wiring changes. They stay out of the scan chains,
  because a chain change in metal would move every later flop of the chain
  in the shift order of every pattern. The test coverage that this costs is
  given in the run record runs/feature_origin.rst.

The flow works on 1.2's final DEF as make rebuilds it.

- eco/patch.py connects the spares, takes their inputs off the tie nets,
  and writes the list of changed nets and the list of spares taken.
- Only the changed nets are routed, in a scratch session read from the
  patched DEF in which every other net is held as special wiring. Their
  new wires are spliced into the patched DEF (scripts/splice_nets.py).
- The untouched wiring is compared with 1.2's layer by layer
  (scripts/compare_layers.py, in make eco-checks).
- The patched layout is extracted on sign-off's engine and timed at both
  corners, as 1.2's is.
- scripts/check_spares.py --used exempts exactly the spares on the
  patch's list, holds every other spare to the plan and reports the spares
  left in each unit (make eco-checks).
- The change has its own sign-off configuration,
  signoff/kingklip_roi_eco.toml, with the same locked limits. Its
  [frozen] table starts at 1.2's final layout as make rebuilds it and
  keeps the base layers, pins, outline, ports and clock tree, and its
  goals allow no cell to be added, removed, moved or resized.

The change's figures are given in the run record runs/feature_origin.rst.
Release 1.2.1's layout cannot carry the load-order change below, so its
metal-only change is no longer built (eco/metal.mk, run at 82115a2).

Load order (release 1.2.2)
--------------------------

Release 1.2.2 adds eco/load_order.patch to the patched copy, after the
feature origin change. A map is judged against the pending count or a
keyframe field that opened on the edge before (``map_expected``), and after
a pass the loads stay held until the block has taken a field's first beat
or has seen an edge with mv_tready high and mv_tvalid low
(``motion_idle``), as Operation gives. Every product is laid out from this
copy: the specified block on the 4:1 outline, the compact derivative, and
the 1.6 GHz grade with its own change set on top. Their runs are recorded
in runs/load_order.rst.

Compact derivative (compact 1.0)
--------------------------------

The compact derivative is release 1.2.2's function on a squarer outline,
for an SoC floorplan that can give the block such a slot. It is built
through the whole flow from the patched copy of the RTL, as the specified
block is (build/eco/src, LANES 16, ID version 2), so rtl/ and the bench
stay as released. Its settings are flow/config_compact.mk, which reads the
specified block's flow/config.mk and changes only the outline and the
regions, and make builds it with OUTLINE=compact in build/compact. Its
aspect is 1.48:1, not the specification's 4:1, so it is not signed off
against the specification's outline. The specified block stays as it is.

Outline
~~~~~~~

The outline is derived from cell areas measured on release 1.2.1's
placed and routed databases (make unit-area, flow/unit_area.tcl). A logic
cell joins the unit that most of its loads belong to, and registers and
macros carry their unit in their names.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed (um2)
     - Routed (um2)
   * - one lane (of 16)
     - 230.5
     - 239.1
   * - west strip (cfg_regs, reset synchronizer)
     - 104.3
     - 131.5
   * - motion_acc
     - 330.1
     - 396.1
   * - box_prop
     - 876.4
     - 911.9
   * - scheduler
     - 90.5
     - 110.8
   * - roi_sampler
     - 1,164.8
     - 1,260.5
   * - feature_store
     - 1,056.7
     - 1,169.0
   * - roi_out (collector and output buffer logic)
     - 519.7
     - 551.6
   * - track_table
     - 166.9
     - 208.0
   * - clock tree, ports, spares, unnamed registers, taps
     - 908.4
     - 1,119.0
   * - all standard cells with taps
     - 8,905.2
     - 9,684.1
   * - macros
     - 38,852.5
     - 38,852.5

At 62%, 1.2.1's routed cells and the macros need a core of
(9,684 + 38,852) / 0.62 = 78,284 um2.

- Height. The motion column sets it: the 7.53 um south band, the
  46.8 um output buffer, 3.94 um to the motion banks, their 166.6 um and a
  2.74 um north band give 843 rows, 227.61 um. The feature side then holds
  the south band, a row of 84 um, the 2 um halos, a lane band of 45.37 um
  and the north row with its 2.71 um band.
- Width. A west strip of 13.12 um, the motion column's 119.32 um (four
  20.33 um banks, two 16 um channels and a 6 um gap), a 14 um channel for
  the track table's pins, the 16.72 um table, a 6 um gap, two bank pairs of
  167 um (2 x 33.25 + 14 each, 6 um apart) and 2.01 um at the east edge
  give 6,263 sites, 338.202 um.
- Core 338.202 x 227.61 um = 76,978 um2, 63.1% at 1.2.1's routed cell
  area. The core is not widened to 78,284 um2, because the derivative's
  own routed cells set its figure and the first placed trial measured
  them below 1.2.1's at placement. Utilization stays at 62% or more while
  the routed cells take at least 0.62 x 76,978 - 38,852 = 8,874 um2.
- Die 340.902 x 230.31 um = 78,513 um2, with the 1.35 um margin. That is
  2,187 um2 (2.7%) under the specification's 80,700 um2, a margin that the
  cell area cannot change once the outline is set.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west strip, 13.1 um
     - AXI4-Lite and settings, reset synchronizer, scan ports, infer_req
       register
   * - motion column, 119.3 um wide, full height
     - the four 2048x39 SRAMs upright in two mirrored pairs as in 1.2.1,
       against the north band, pins in 16 um channels, with the motion
       input registers under the mv\_ pins
   * - band under the motion column, 58 um tall
     - the output buffer (64x256) at the column's east end with its pins
       facing west, and the collector's word register, box_prop and the
       scheduler west of it
   * - south row
     - the track table (256x128) 14 um east of the motion column with its
       pins facing west into that channel, then the pairs of feature banks
       0 and 1
   * - north row
     - the pairs of feature banks 2 and 3 directly above banks 0 and 1,
       flipped about the x axis, so that the four pair channels stand in
       two vertical lines and every bank's clock, enable and address pins
       face the lane band
   * - lane band, between the rows
     - lanes 0 to 15 west to east over the pairs, in regions of
       10.42 x 45.09 um; sampler and collector at the west end, beside the
       track table and the output buffer

Every macro's pin edge faces at least 12 um of channel (floorplan check).
The north banks are flipped because their control pins sit at the top of an
upright bank (83.4 to 83.7 um of 84). Upright, the clock gates of banks 2
and 3 sat at the north edge, and the gate enables from the write port came
42.6 ps short at SS (runs/compact_outline.rst).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, west to east
     - Pins
   * - north
     - mv\_ over the motion column
     - 68
   * - south
     - roi\_ under the output buffer and 40 um west of it, det\_ from 10 um
       west to 10 um east of the track table, feat\_ under the feature
       banks
     - 330
   * - west
     - cfg\_, infer_req, clk_core, clk_cfg, rst_n, scan_en, scan_in,
       scan_out (scan_in[n] and scan_out[n] in the n-th sixteenth)
     - 135
   * - east
     - none
     - 0

The groups keep their bit order and their edges. Only the order of the
NPU groups along the south edge differs from the specified block's (det\_,
feat\_, roi\_ there).

Lane slices
~~~~~~~~~~~

A lane is 10.42 um wide, so five stage columns are 2.09 um each, one
SDFHx1 slot, and the band gives 8 rows a bit. The specified block's columns
would need 11 registers a bit in the input column and 9 in the product
column. The derivative's columns are input features; the other inputs;
the product vectors and last row; the product's control bits with the
corner stage; and the accumulator, bins and result. No column then holds
more than 8 registers a bit. A tap (0.108 um) inside a 2.09 um column
leaves room for a 1.35 to 1.46 um register beside it only near the column's
edges, so the columns are packed side by side clear of the taps
(LANE_COLUMN_PACKING). Each lane region is 10.42 x
45.09 um (470.7 um2, the rows inside the band), which 1.2.1's routed lane
would fill to 50.8%. The derivative's lanes are given in runs/compact_outline.rst,
all below the plan's 60%.

What differs and what does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Different from the specified block: the outline and its aspect, the
arrangement above, the order of the NPU groups on the south edge, the lane
slice columns, no rows in the 6 um gaps between macros (flow/narrow_rows.tcl),
the spare grid (27 um pitch, no group on a row piece shorter than 8 um),
the power grid (M5 straps at 2.7 um, M8 at 5.4 um and 1 um wide, M9 at
21.6 um, and a strap pair in every channel up to 16 um, because release
1.2's grid dropped 5.47% on this outline), the tree's target SRAM clock
advance (60 ps at FF, because routing took 9.6 ps off the track table's),
and a timing ECO stage on the routed database with a 12 ps setup aim
(flow/route_eco.tcl).

The same: the function and ID version (1.2.2's), the memories, the pin
groups and their edges, the constraints and modes, the port budgets, clock
gating, 16 scan chains within 5%, slices placed and fixed in each lane's
region, spare groups within about 25 um of every cell, SLVT at most 25%, signals on
M1 to M7 and power on M8 and M9, the IR drop bar of 3%,
the bin latency and the 392 cycles a track.

1.6 GHz grade (compact-fast 1.0 and 1.0.1)
------------------------------------------

The 1.6 GHz grade is the compact derivative with clk_core at 625 ps. Its
outline, macros, pins, floorplan, lane slices, spares and power grid are
compact 1.0's, and so are its modes, clock gating, scan chains and port
budgets. Its function is compact 1.0's with the change set under RTL
changes. Its settings are flow/config_fast.mk, which reads
flow/config_compact.mk and changes the period, the cell flavors, the SRAM
clock gates, the reading of the port budgets and the hold buffers before
global routing, the input port buffers, the scan_in pin buffers, the spare
grid (24 um) and the routed ECO's hold aim and SLVT recovery, and make
builds it with
OUTLINE=fast in build/fast. It
shares the compact derivative's outline miss against 4:1. Compact 1.0 and
the 4:1 releases stay as they are, each with its own configuration. The
grade's measured figures are given in its records, runs/compact_fast.rst
(1.0) and runs/compact_fast_1_0_1.rst (1.0.1).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - clk_core
     - 625 ps (1.6 GHz)
     - NPU clock
     - every unit except cfg_regs
   * - clk_cfg
     - 1,250 ps (800 MHz)
     - clk_core divided by two outside the block, rising edges aligned
     - cfg_regs

The uncertainty (20 ps for setup, 8 ps for hold), the 5% derates, SS for
setup and FF for hold, the 20 ps pin skew and the release margins (setup at
SS at least +5 ps, hold at FF at least +8 ps) are unchanged.
constraints/func.sdc and constraints/shift.sdc take clk_core's period from
CLK_CORE_PERIOD, which flow/config_fast.mk exports to synthesis and layout
and the grade's sign-off modes set as a variable. Without it they give
678 ps. The locked limits keep 678 ps as the longest period, so the grade's
configuration holds the constraints to 625 ps with a goal on period_ns.

Port budgets
~~~~~~~~~~~~

The budgets outside the block stay in absolute time, as Budgets gives them,
so every port path loses the whole 53 ps inside the block and an AXI4-Lite
path 106 ps. The 20 ps setup uncertainty still comes out of the inside
share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Inside at 625 ps (ps)
     - Inside at 678 ps (ps)
   * - mv\_ (decoder)
     - 305
     - 320
     - 373
   * - det\_, feat\_, roi\_ (NPU)
     - 270
     - 355
     - 408
   * - infer_req
     - 370
     - 255
     - 308
   * - cfg\_ (AXI4-Lite)
     - 745
     - 505 of 1,250
     - 611 of 1,356

Two constraints follow the period instead.

- The rst_n wire to the first synchronizer stage is bounded by
  set_max_delay of one clk_core period, 625 ps in both modes, so that reset
  entry and exit keep their six clk_core edges (doc/interface.rst, Reset).
  Left at 678 ps, a 650 ps route would pass and a fall just after an edge
  would reach the first stage one edge late.
- In functional mode the scan ports keep half a period outside the block,
  312.5 ps (339 ps at 678).

SRAM clock
~~~~~~~~~~

The SRAM input hold of 50 ps at every corner is met by the tree, so every
SRAM clock must be at least 45 ps ahead of its launching registers at FF.
Each picosecond of advance takes one from the setup of the macro's inputs
and its gate enable at SS, and gives one to its read path into the read
register (E0 to E1, 240 ps of derated access and the select). E1 to E2 runs
from register to register and does not see it. Each macro therefore has a
window, from 45 ps at FF up to the advance at which its inputs still meet
setup at SS, and its read path must meet setup inside it.

The flow aims at 60 ps at FF, as for compact 1.0 (SRAM_EARLY_CLOCK). Each
gate is placed beside its macro's clock pin on a branch of its own, taken
from the nearest tree net that clocks the macro early enough, and buffers
beside the gate delay the branch until the macro is at most
SRAM_BRANCH_SPAN = 15 ps past the aim (flow/clock_tree_post.tcl). This
replaces the climb up the tree from a late leaf, which hung a motion bank's
gate near the root in compact 1.0 (doc/design_review.rst, C8).
scripts/sram_clock_check.py checks every macro's arrival against its window
after the tree and after routing (make route-checks).

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are open to timing repair, which swaps a cell's flavor by the
slack of its paths (ASAP7_USE_VT). Flops and clock buffers stay on RVT and
LVT, and the repairs take no RVT buffer, so that hold buffers are LVT. The
repairs swap to SLVT but never back, and left between 14.5 and 28.3% of the
standard cells on SLVT in the trials, so after the routed ECO every SLVT
cell whose paths keep 30 ps of setup at SS goes back to its LVT twin, which
has the same footprint (flow/slvt_recover.tcl). SLVT stays at most 25% of
the standard cells, as scripts/vt_share.py counts it on every run. SLVT
lowers the minimum delay at FF, so hold at FF is read again after every
repair.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grade's power goal keeps the energy a cycle of the 98.0 mW goal. Of
sign-off's power, the 39.0 mW of SRAM estimates and about 1.8 mW of SRAM
leakage do not scale with the clock (runs/power_recovery.rst, Breakdown of
F6). The rest scales by 1.6/1.475.

.. list-table::
   :header-rows: 1

   * - Part of the goal
     - 1.475 GHz (mW)
     - 1.6 GHz (mW)
   * - SRAM estimates
     - 39.0
     - 39.0
   * - SRAM leakage
     - 1.8
     - 1.8
   * - the rest, which scales with the clock
     - 57.2
     - 62.0
   * - goal, at most
     - 98.0
     - 102.8

Compact 1.0's 91.87 mW (run S12) scales the same way to about 96.2 mW,
before any SLVT cell, register or repair buffer that the grade adds. Its
static drop of 2.15% scales to about 2.35%, against 3%. The measured power,
its breakdown by group and the drop are in the grade's record in
runs/compact_fast.rst.

Scan input pins
~~~~~~~~~~~~~~~

From compact-fast 1.0.1 each scan_in pin drives a BUFx4f beside it, and
the buffer and the port's net are dont_touch, so that the repairs place
their hold buffers behind it. Without it a scan_in pin drove a wire of 37 to
90 um to its first hold buffer, which a timing model can only lump into the
pin's capacitance (review row G12). The buffers go in before global routing
(SCAN_IN_BUFFER), after the tree, so that the placement and the tree are
those of 1.0, whose power the goal above was met with (review row G13). A
scan_in pin now loads its driver with about 1.1 to 1.2 fF at SS, against
9.0 to 9.4 fF in 1.0.

Sign-off
~~~~~~~~

The grade's configuration, signoff/kingklip_roi_compact_fast.toml, is named
kingklip_roi_compact_fast at the same level as the compact derivative's,
and includes the locked limits as that one does. Its goals hold period_ns
to 0.625 and power_mw to 102.8, and ``make signoff-compact-fast`` builds the
grade and runs it. Its lock check counts two items, for the reason given in
review row C12. No limits file is added to the lock, because a locked file
that a released commit lacks would fail that release's own sign-off (review
row G4).

RTL changes
~~~~~~~~~~~

The grade's change set is applied to a copy on top of release 1.2.2's RTL
(FAST_PATCHES in fast/fast.mk), so rtl/ and the bench stay as released, and
each change's cycle-level effect is given below. Neither change touches the
feature read path, the lanes, the collector or the output buffer, so the
bin latency stays 8 cycles and a track 392 cycles. No register was added
inside the four-corner sum, because SLVT by slack left the lanes over 25 ps
of setup after routing (runs/compact_fast.rst).

Feature write stage (fast/feature_write_stage.patch)

- Each bank pair ``u_feature_store.g_bank[k]`` gets its own write enables
  (``pair_write_enable``, one a half) and write address
  (``pair_write_address``), loaded one edge after the shared write
  registers. The macro's address mux and its clock gate's enable take the
  write part from these registers alone, so the 130 to 220 um run from the
  shared registers to the north pairs is register to register and no longer
  meets the early SRAM clock.
- The pair's word register ``g_bank[k].write_data`` is not copied. It is
  loaded one edge ahead and holds through the extra edge, because
  consecutive positions fall in different pairs and a pair's next word comes
  at least four edges later.
- All four pairs take the stage, so that every word of a map lands the same
  number of edges after its beat.
- The map's end (``map_done``, ``error_map_short``) passes through the same
  stage, so it still leads the map's last write by two edges, as in 1.2.1.
  The pending count therefore takes a map one edge later, and
  ``feat_tready`` stays low for two cycles after every ``feat_tlast``
  instead of one, so that the next map's first beat is judged against a
  count that has taken the previous map.

Motion bank registers (fast/motion_bank_stage.patch)

- Each bank ``u_motion_acc.g_bank[k]`` gets ``bank_enable`` (its clock
  gate's enable and ``ce_in``), ``bank_write``, ``bank_address`` and
  ``bank_write_data`` after its read/write mux. They load on every edge, so
  that synthesis puts no clock gate with an enable from across the column in
  front of them.
- The intake is retimed so that a write still follows its read by three
  edges. The old write registers (``write_low``, ``write_high``) are gone,
  and the field end waits for the write that sits in the bank registers.
- Pass reads take one edge more. box_prop's read data valid follows through
  a request stage (``propagate_request``), and the sampler, whose
  displacement latency is fixed, gains a transit stage (``transit_*``).

box_prop's displacement port keeps one rule that no port of the block
shows. A read is granted on an edge at which box_prop's ``read_valid`` and
``read_ready`` are both high, and ``read_ready`` is low while the sampler
reads. The word of a granted read arrives with ``read_data_valid`` high
three edges after the edge that granted it (two in 1.2.1), and
``read_data_valid`` is high on no other edge after a reset, the first edges
out of reset included. box_prop clears its sample count at the start of
every track, so a word without a read would change no output. A monitor
bound into box_prop checks the rule on every bench run in the four-state
simulator (``make fast-bench-fault``), because sign-off's bench may not
reach inside the block (review row G11).

Cycle-level effect at the ports, for complete fields and maps, in clk_core
edges counted from the edge that takes the tlast beat. A number names the
edge on which the register behind the event changes, so a port shows the
change in the cycle after that edge, and a read counts on the edge on which
its SRAM takes it. Counted by a monitor on the bench's runs of 1.2.1 and of
the grade; release 1.2.3 keeps 1.2.1's edges:

.. list-table::
   :header-rows: 1

   * - Event
     - 1.2.1 (edges)
     - Grade (edges)
   * - feat_tlast to feat_tready high again
     - 1
     - 2
   * - feat_tlast to the map counted
     - 1
     - 2
   * - mv_tlast to mv_tready high again, no pass
     - 7
     - 8
   * - mv_tlast to the field end
     - 6
     - 7
   * - mv_tlast to the pass start, on the field end's edge; infer_req (start
       or interval) is high in the cycle after it
     - 6
     - 7
   * - pass start to the first roi_tvalid
     - 63
     - 65
   * - pass start to the first motion read and the first feature read
     - 10 and 52
     - 11 and 54
   * - track spacing with roi_tready high
     - 392
     - 392

Map throughput drops by one cycle in 4,081 and field throughput by one
cycle a field. ROI data, order and framing are unchanged. Against the rows
of doc/interface.rst, Requests that meet:

- A stored field ends one edge later than in 1.2.1 (edge 7 after mv_tlast
  for a field of 4,080 beats), and a dropped field as before
  (kingklip_roi interface, Field end). A field end counts a register
  write made, and a map or list whose tlast is taken, up to two edges
  before it. The map's end moves one edge later too, so a map still counts
  up to edge 5 after mv_tlast (in bench case fast_map_to_pass its last beat
  comes on the field's last beat). Lists are not delayed, so a list now
  counts up to edge 5, one edge later than in 1.2.1.
- A map or list whose first beat comes while its count is zero is judged as
  in compact 1.0, on the first beat's edge. The second idle cycle of
  feat_tready makes sure that the count has taken the previous map by then.
- A register write during a pass is taken as before. INTERVAL and
  INTRA_THRESHOLD are taken at the field end and FEATURE_ORIGIN at the pass
  start, each one edge later after mv_tlast.
- Every other row (keyframe field with maps or lists pending, field ending
  with a count not zero, beats during a pass, roi_tready low, two triggers
  at once, a trigger while a request is outstanding, error and clear on one
  edge, a list over 256 beats) is unchanged when counted from the field
  end, so during a pass started by a stored field of 4,080 beats or fewer a
  map or list beat may still be taken up to edge 8 after mv_tlast.
- In STATUS, maps pending drops one edge later after feat_tlast and pass
  running rises one edge later after mv_tlast. Reset entry and exit are
  unchanged.

The first feature read of a pass comes at least 54 edges after its start,
and 58 edges after a map's last write in fast_map_to_pass (56 in 1.2.1).
That distance, not an interlock, keeps a pass from reading a position
before its write lands, as in 1.2.1. The block bench sees a last write that
is 64 cycles late (fast_map_to_pass fails) but not one that is 1 or 2
cycles late, so the feature store has a unit bench of its own.

The first pass that the rules allow after a map starts on the edge that
counts the map, because a field end counts a map that the pending count
takes on the same edge. We count edges from the one that takes feat_tlast
(edge 0):

- map_done is high for one cycle after edge 1, and the count takes the map
  on edge 2. A field end taken on edge 2 starts the pass on that edge.
- A field end taken on edge 1 or earlier meets a count that has not taken
  the map, and starts no pass.
- The map's last write lands on edge 3, one edge after the earliest pass
  start, so a read that the feature store captures on edge 4 or later
  returns the new map. A read of the last position captured on edge 3
  returns the word that it held before the map.

The unit bench (fast/feature_store_tb.sv, make fast-feature-store) drives
the feature store's own ports, with the pending count, the field end and
the pass's reads modelled from these rules. It starts passes on edges 2 to
6 and reads from the second edge after each start, 52 edges earlier than
the sampler. It checks every read against the words written, the count on
edge 2, and feat_tready, which must take no beat on edges 1 and 2 nor from
the second edge after a pass start. Copies whose last write lands one or
two edges late, and copies whose map end comes one or two edges early, each
fail it (make fast-feature-store-faults).

Budgets
-------

Area
~~~~

- 78,000 standard cells at 0.15 um2 take 11,700 um2.
- The macros take 4 x 3,387 + 1,404 + 8 x 2,793 + 1,556 = 38,852 um2.
- At 62% utilization the core is (11,700 + 38,852) / 0.62 = 81,535 um2,
  which at 4:1 is about 571 x 143 um.
- The upright fallback of 684 x 171 um is 116,964 um2, or 43% utilized.

LANES is set at the first synthesis to the legal value nearest 78,000
placed cells. Utilization counts standard cells and macros over the core,
and our own script measures it.

Timing
~~~~~~

Every port budget counts from the mean clock arrival at the registers.
Inside the block a port has the period less the budget outside it, and the
20 ps setup uncertainty comes out of that share. Every port therefore has a
register within a few microns of its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
     - After uncertainty (ps)
   * - mv\_ (decoder)
     - 678
     - 305
     - 373
     - 353
   * - det\_, feat\_, roi\_ (NPU)
     - 678
     - 270
     - 408
     - 388
   * - infer_req
     - 678
     - 370
     - 308
     - 288
   * - cfg\_ (AXI4-Lite)
     - 1,356
     - 745
     - 611
     - 591
   * - scan_in, scan_out (shift)
     - 10,000
     - 4,000
     - 6,000
     - 5,980

- E0 to E1. The derated SRAM access is 218 ps x 1.1 = 240 ps. With the SRAM
  clock about 85 ps early at SS, 678 - 20 + 85 - 240 = 503 ps remain for the
  2G:1 half and group select and the read register's setup.
- Sampler to E0. The early SRAM clock takes its 85 ps from the address
  path, which keeps 678 - 20 - 85 - 50 = 523 ps, before derates, for up to
  300 um from the sampler to the farthest bank pair.
- E1 to E2. After the uncertainty and about 100 ps of register clock to
  output and setup at SS, about 560 ps remain for up to 300 um of wire,
  with no logic.
- E2 to E4. An 8 x 9 product and a four-way sum take about 660 ps at SS
  before wires, so the products are kept in carry-save form at E3 and summed
  by one adder at E4. Where the one-lane trial synthesis
  (runs/lane_trial.rst) shows that E3 or E4 misses, one more stage fits
  within the bin latency of 8 against the limit of 12.
- Placed timing at the slow corner, with scan flops, clock gates, OCV and
  uncertainty, must be within 5% of the period (-34 ps) by the end of the
  trial netlist, with long paths fixed in the RTL.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 25% of the cells may be SLVT, which is 19,500 at 78,000. Synthesis
maps to LVT and RVT and allows SLVT only in roi_lane. Timing repair may use
SLVT within what is left. Our own script counts the share on every run.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop is held to 3% of the supply on each rail. It is judged at
sign-off's power, which is Liberty power on the workload's activity plus the
specification's macro estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Estimate (mW each)
     - Total (mW)
   * - fakeram7_2048x39
     - 4
     - 3.0
     - 12.0
   * - fakeram7_256x256
     - 8
     - 3.0
     - 24.0
   * - fakeram_256x128
     - 1
     - 1.5
     - 1.5
   * - fakeram7_64x256
     - 1
     - 1.5
     - 1.5
   * - all
     - 14
     -
     - 39.0

We expect 100 to 130 mW in all, about 2 W/mm2 over the feature row. This is
an estimate, because it rests on the typical-only SRAM views.

The SRAM clocks are gated because the macro clock pin costs 1.345 pJ on each
edge, enabled or not. That is 2.69 pJ a cycle, or 3.97 mW a macro at
1.475 GHz, so 14 ungated SRAM clocks would add about 56 mW on top of the
39 mW of estimates, and a grid sized without them would be built for about
60% of sign-off's power. With the gates, a macro is clocked only in the cycles that
access it.

Verification
------------

The reference model (model/) is written from this document and
doc/interface.rst before the RTL. It gives the expected outputs of every
testbench case, bit for bit. The self-checking testbench (tb/) is written
from the specification, apart from the RTL.

.. list-table::
   :header-rows: 1

   * - Testbench run
     - Cases
   * - test=workload
     - a keyframe, its map and a 256-track list, then two fields each with
       a full pass and roi_tready high. Prints the throughput figure and
       gives the activity for power
   * - test=requests
     - keyframe fields before and between loads, loads with no keyframe
       field, every request trigger and its repeat, the start request after
       reset, pending counts saturating at 15
   * - test=tracks
     - a short list after a long one, an empty list after a full one, a list
       over 256, a dropped list sent beat by beat, a pass right after reset
   * - test=edges
     - boxes at, on and beyond every frame edge, zero-size boxes, all four
       bank parities, samples off the map, displacement and INT8 saturation
   * - test=framing
     - early and late tlast on each input, a reset in mid-transfer on every
       input with the partner realigning on its tlast, a transfer on every
       port in the first cycle after reset
   * - test=reset_roi
     - a reset during a pass stalled by roi_tready low, and resets inside
       ROI packets
   * - test=errors
     - error events in both clk_core phases of clk_cfg, read back and
       cleared
   * - test=config
     - every register, byte strobes, SLVERR, a read and a write on one
       edge, every order of address and data, writes during a stalled pass,
       resets in each cycle after a register write
   * - test=random_start
     - random inputs before the first reset, then minimum-length resets in
       mid-traffic on every interface
   * - test=stress (two seeds)
     - three epochs with gaps and back-pressure on every stream

Every run checks every ROI beat, register read and infer_req pulse, the
exact AXI4-Lite response latency, and that every handshake output is low
in reset and known at every edge. The same runs pass in the four-state
simulator (make bench-four-state), and tb/xreset_tb.sv checks that no
control output is unknown after a minimum reset from an unknown state.

Sign-off repeats every run on the synthesized and the final netlist from
three random start states and from all ones.

The workload run prints ``FIGURE track_cycles N``, the mean number of
clk_core cycles between the last output buffer writes of consecutive tracks
over a full pass of 256 tracks with roi_tready held high. The
specification's goal is 392 at LANES = 16. An RTL assertion checks the bin
latency bound of 12 cycles on every bin of every run. All runs also pass at
LANES 4 and 8 (scripts/run_lanes.py).

Sign-off is ``signoff run signoff/kingklip_roi.toml`` from the project's
root. ``make signoff`` rebuilds the block from a clean checkout to GDS and
runs the command and our own scripts. The block is signed off when one such
run gives SIGNOFF PASS and every script passes. Until then each miss stands
in signoff/pending with its figure.

CI runs ``make check`` on every landing.

- ``signoff run --only lock,design,bench,coverage,mutants``. A surviving
  mutant is answered with a better test.
- The bench in the four-state simulator, and at LANES 4 and 8.
- The flow at full size through detailed routing, fill and the GDS merge,
  with the equivalence checks of the synthesized and the placed netlists
  against the RTL.
- ``signoff run --early`` on the placed design, and ``signoff run --only
  placement,macros,grid,routing,slack,electrical`` on the final design. A
  negative slack that signoff/pending does not list fails.
- Our own scripts below, on the placed design and again on the final one.

Our own scripts cover what the sign-off command does not measure. A script
that cannot run fails, and each has unit tests that show it failing on a
bad input.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - scan shift simulation (make scan-shift)
     - a different pattern shifted through every chain of the final netlist
       in shift mode comes out after exactly the traced chain length, with
       the traced polarity and no unknown bit
   * - four-state reset simulation (make xreset)
     - no control output is unknown after a reset of the minimum length from
       an unknown state
   * - scripts/floorplan_check.py
     - utilization against 62%, outline, keep-outs, pin sides and channels,
       macro orientation, routing layers
   * - scripts/vt_share.py
     - SLVT cells at most 25% of all cells
   * - scripts/check_chains
     - 16 chains within 5% of each other, a lockup latch at each change of
       clock, no chain ending on a synchronizer's first stage
   * - scripts/check_slices
     - every slice register fixed in its lane's region in the routed
       database
   * - scripts/sram_clock_check.py
     - each SRAM's clock at least 45 ps before its launching registers at
       FF, after the tree and after routing
   * - scripts/router_drc_check.py
     - no violation left by detailed routing

RTL freeze
----------

The RTL was frozen at commit 6a6c706 once the whole sign-off runs of
runs/signoff_second.rst called for no further RTL change. Review findings
R16 and R18 then changed it in a973404, where it is frozen now. After
freeze an RTL change needs a reason from a report, a review finding or a
failing test. The areas below are from S3, before the two fixes, which
added three registers.

.. list-table::
   :header-rows: 1

   * - Quantity at freeze
     - Value
   * - standard-cell area (sign-off, final layout)
     - 9,516 um2 in 59,046 placed cells
   * - macro area
     - 38,852 um2 in 14 SRAMs
   * - core for 62% at 4:1
     - about 77,900 um2, 558 x 139.5 um
   * - outline (upright fallback)
     - die 685.8 x 171.45 um, core 683.1 x 168.75 um, 42.4% utilized

A core 139.5 um high cannot hold the upright 2048x39 banks (166.6 um), and
turned they have no pin access (runs/turned_macro_trial.rst), so the
fallback outline stands and its utilization is listed as a miss.

Hierarchy
---------

There is one level. No unit is hardened on its own, so the flat sign-off run
is the only timing view and there is no hierarchy to time flat. The
IR drop limit is shared with the SoC, as doc/integration.rst describes.

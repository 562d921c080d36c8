kingklip_roi interface
======================

kingklip_roi has five AXI4-Stream ports, one AXI4-Lite slave, the inference
request, two clocks, one reset and the scan ports. All streams run on
clk_core and follow the AXI4-Stream rules. A beat transfers on a rising edge
of clk_core at which tvalid and tready are both high, and a source never
waits for tready before raising tvalid. The block never makes tready depend
combinationally on tvalid.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - west
     - 1.475 GHz clock (678 ps)
   * - clk_cfg
     - in
     - 1
     -
     - west
     - clk_core divided by two, rising edges on rising edges of clk_core
   * - rst_n
     - in
     - 1
     - async
     - west
     - reset, active low
   * - mv_tdata
     - in
     - 64
     - clk_core
     - north
     - two macroblock vectors
   * - mv_tvalid, mv_tlast
     - in
     - 1
     - clk_core
     - north
     - tlast marks the last beat of a motion field
   * - mv_tuser
     - in
     - 1
     - clk_core
     - north
     - marks a keyframe field on the field's first beat
   * - mv_tready
     - out
     - 1
     - clk_core
     - north
     -
   * - det_tdata
     - in
     - 64
     - clk_core
     - south
     - one detection
   * - det_tvalid, det_tlast
     - in
     - 1
     - clk_core
     - south
     - tlast marks the last beat of a detection list
   * - det_tready
     - out
     - 1
     - clk_core
     - south
     -
   * - feat_tdata
     - in
     - 128
     - clk_core
     - south
     - 16 channels of one feature position
   * - feat_tvalid, feat_tlast
     - in
     - 1
     - clk_core
     - south
     - tlast marks the last beat of a feature map
   * - feat_tready
     - out
     - 1
     - clk_core
     - south
     -
   * - roi_tdata
     - out
     - 128
     - clk_core
     - south
     - header or 16 pooled channels
   * - roi_tvalid, roi_tlast
     - out
     - 1
     - clk_core
     - south
     - tlast marks the last beat of a track
   * - roi_tuser
     - out
     - 1
     - clk_core
     - south
     - header beat
   * - roi_tready
     - in
     - 1
     - clk_core
     - south
     -
   * - cfg_awaddr, cfg_araddr
     - in
     - 8
     - clk_cfg
     - west
     - byte address, bits 1:0 ignored
   * - cfg_awvalid, cfg_wvalid, cfg_bready, cfg_arvalid, cfg_rready
     - in
     - 1
     - clk_cfg
     - west
     -
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - west
     -
   * - cfg_wstrb
     - in
     - 4
     - clk_cfg
     - west
     - byte enables
   * - cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid
     - out
     - 1
     - clk_cfg
     - west
     -
   * - cfg_bresp, cfg_rresp
     - out
     - 2
     - clk_cfg
     - west
     - OKAY (00) or SLVERR (10)
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - west
     -
   * - infer_req
     - out
     - 1
     - clk_core
     - west
     - one-cycle pulse that requests a full inference
   * - scan_en
     - in
     - 1
     -
     - west
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 16
     - clk_core
     - west
     - chain inputs
   * - scan_out
     - out
     - 16
     - clk_core
     - west
     - chain outputs, low in the RTL

Every output except scan_out comes straight from a register.

Stream formats
--------------

Motion field (``mv_``)
  A field is 4,080 beats, one per pair of macroblocks in raster order, with
  mv_tlast on beat 4,079. Beat b carries macroblock 2b in bits 31:0 and
  macroblock 2b+1 in bits 63:32. Each half is ``{intra, 0, dy[14:0],
  dx[14:0]}``: bit 31 marks an intra-coded macroblock, bit 30 is ignored, and
  dy and dx are the signed displacement of the content from the previous
  frame to this one in quarter pel. mv_tuser on the first beat of a field
  marks a keyframe field. The block reads it on the first beat only, and the
  decoder must hold it low on every other beat, because after a reset the
  block takes the next beat as a field's first. Macroblock m lies at
  column m mod 120 and row m div 120 of the 1920x1088 frame.

  The block takes at most one beat every second clk_core edge, because
  mv_tready is low for the edge after each beat that it takes, so a field
  takes at least 8,160 cycles. It zeroes the rest of a short keyframe field
  at the same rate before it takes the next field.

Detection list (``det_``)
  A list is 0 to 256 detections, one a beat, ending with det_tlast. A beat
  is ``{id[11:0], confidence[7:0], y1[10:0], x1[10:0], y0[10:0], x0[10:0]}``
  with whole-pel corners, x0 in bits 10:0. A beat with x1 < x0 or y1 < y0
  loads no track and takes no track slot, so an empty list is sent as one
  such beat with det_tlast.

Feature map (``feat_``)
  A map is 4,080 beats, two per position of the 60x34 stride-32 map in
  raster order (position p at x = p mod 60, y = p div 60), with feat_tlast
  on beat 4,079. The first beat of a position holds channels 0 to 15 and
  the second channels 16 to 31, channel c of the beat in bits 8c+7:8c as a
  signed INT8. FEATURE_ORIGIN (Registers) says where position (x, y) sits
  in its 32 x 32 pel cell. At 0, the reset value, it is the centre of the
  cell, at pel (32x + 16, 32y + 16), so ROI align subtracts half a position
  from pel / 32 before it interpolates. At 1 it is the cell's corner, at
  pel (32x, 32y), and ROI align interpolates at pel / 32 (specification,
  section ROI align). The network on the NPU decides which convention
  holds, and its software sets the bit to match.

ROI output (``roi_``)
  Each track of a pass gives one header beat and then 49 bins of two beats
  each, in bin raster order (bin row ``by`` outer, bin column ``bx`` inner),
  99 beats in all. roi_tuser is high on the header beat only, and roi_tlast
  is high on the last beat of the track. Tracks leave in index order.

  .. list-table::
     :header-rows: 1

     * - Header bits
       - Field
     * - 14:0
       - current x0, 1/16 pel
     * - 29:15
       - current y0, 1/16 pel
     * - 44:30
       - current x1, 1/16 pel
     * - 59:45
       - current y1, 1/16 pel
     * - 67:60
       - confidence
     * - 79:68
       - ID
     * - 87:80
       - track index
     * - 127:88
       - zero

  The first beat of a bin holds channels 0 to 15 and the second channels
  16 to 31, channel c of the beat in bits 8c+7:8c as a signed INT8.

The arithmetic behind every field is given in the specification
(doc/specification.rst, sections Motion accumulation, Box propagation and
ROI align).

Registers
---------

The registers sit on clk_cfg. Addresses are byte addresses, and every
access is a whole 32-bit word. A write updates only the bytes whose cfg_wstrb
bit is set. Bits not listed read as zero and ignore writes. Writes to a
read-only register are ignored with an OKAY response. An address above 0x20
answers SLVERR, reads zero and ignores the write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4B52_02nn
     - 31:16 0x4B52, 15:8 version 2, 7:0 LANES (nn). Release 1.2 reads
       version 1 and has no FEATURE_ORIGIN
   * - 0x04
     - INTERVAL
     - RW
     - 30
     - 15:0 fields between inference requests. 0 turns off the interval
       request and the repeat
   * - 0x08
     - INTRA_THRESHOLD
     - RW
     - 8
     - 4:0 samples out of 16 with intra content that trigger a request.
       0 turns the trigger off.
       5 FEATURE_ORIGIN, reset 0. 0 places a feature position at the
       centre of its cell and 1 at its corner (Feature map)
   * - 0x0C
     - STATUS
     - RO
     - 0
     - 0 keyframe seen since reset (set when a keyframe field ends), 1 pass running, 2 request outstanding,
       7:4 maps pending, 11:8 lists pending, 24:16 track count
   * - 0x10
     - ERROR
     - RO, W1C
     - 0
     - sticky errors: 0 short field, 1 long field, 2 short map, 3 long map,
       4 unexpected map, 5 long list, 6 unexpected list
   * - 0x14
     - CAUSE
     - RO
     - 0
     - causes of the last request: 0 start, 1 interval, 2 intra, 3 repeat
   * - 0x18
     - FIELDS
     - RO
     - 0
     - 15:0 fields ended since the last keyframe field, saturating. 0 until
       the first keyframe field after reset has ended
   * - 0x1C
     - PASSES
     - RO
     - 0
     - 15:0 passes completed since reset, wrapping
   * - 0x20
     - REQUESTS
     - RO
     - 0
     - 15:0 inference requests since reset, wrapping

INTERVAL and INTRA_THRESHOLD read back the value written, FEATURE_ORIGIN
included at bit 5. FEATURE_ORIGIN shares byte 0 with the threshold, so a
write with cfg_wstrb[0] set writes both. Every setting reaches clk_core
through a register of its own, one clk_core edge after the write. The
scheduler takes a copy of INTERVAL and INTRA_THRESHOLD at the end of every
field (Field end), and only that copy is used. A write therefore takes
effect at the first field end on the second clk_core edge after the edge
that makes it or later, whether or not a pass is running at the time of the
write.

FEATURE_ORIGIN takes effect at a pass instead. A second clk_core register
loads from its clk_core copy on every clk_core edge while no pass is
running and holds its value during a pass, and the sampler reads only that
register. A pass uses the value that the register held when the pass began,
so one pass never mixes the two conventions. A write reaches the clk_core
copy on the first clk_core edge after the clk_cfg edge that makes it, and
takes effect at the first pass that begins on the clk_core edge after that
one or later, because the register loads the copy on the edge on which a
pass begins (Field end). A write during a pass therefore takes effect at the
next pass.

STATUS, ERROR, CAUSE, FIELDS, PASSES and REQUESTS are clk_core registers read
as levels. Each is taken by a clk_cfg register on every clk_cfg edge, and a
read returns that copy, so the value read is the one that the clk_core
register held before the clk_cfg edge ahead of the edge that takes the read
address. Writing ERROR with bit n set clears error n. The clear reaches
clk_core as a toggle and a mask through a clk_core register, and is applied
on the second clk_core edge after the write. An error event on the same
clk_core edge as its clear leaves the bit set.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- cfg_awready and cfg_wready are high when no write response is waiting.
  The address and the data may come in either order. The one that comes
  first is held, and its ready stays low until the other arrives. The write
  is made on the clk_cfg edge at which both are held or taken. The response follows one clk_cfg cycle later
  and is held until cfg_bready.
- cfg_arready is high when no read response is waiting. The read data
  follows one clk_cfg cycle after the address and is held until cfg_rready.
- When a read and a write to the same register are taken on the same
  clk_cfg edge, the read returns the value from before the write.
- Every handshake output is low while the block is in reset.

Field end
---------

A field ends on one clk_core edge. On that edge the scheduler takes its copy
of INTERVAL and INTRA_THRESHOLD, counts the field in FIELDS and judges the
request triggers, and a pulse that it triggers is on infer_req in the cycle
after that edge. The end of a non-keyframe field can start a pass, and a
pass that it starts begins on the same edge: STATUS's pass-running bit rises
in its clk_core register on that edge, and the sampler's FEATURE_ORIGIN
register loads for the last time before the pass on it. A field end counts
every register write made on the second edge before it or earlier
(FEATURE_ORIGIN included, for the pass that it starts), every map whose
feat_tlast is taken on the edge before it or earlier, and every list whose
det_tlast is taken on the second edge before it or earlier. Edges are
counted from the one that takes the field's mv_tlast (edge 0).

.. list-table::
   :header-rows: 1

   * - Field
     - Ends on edge
     - Last register write
     - Last feat_tlast
     - Last det_tlast
   * - stored, 4,080 beats or fewer, except a short keyframe field
     - 6
     - 4
     - 5
     - 4
   * - stored, over 4,080 beats, beat 4,079 taken on edge -j
     - the later of 2 and 6 - j
     - end - 2
     - end - 1
     - end - 2
   * - short keyframe field of b beats, zeroed to its end
     - 6 + 2 x (4,080 - b)
     - end - 2
     -
     -
   * - dropped before the first keyframe field
     - 2
     - 0
     -
     -

Maps and lists matter only at the end of a stored non-keyframe field,
because no other field end starts a pass.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - keyframe field while maps or lists are pending
     - Each pending count goes up by one and stops at 15. No pass runs
       until both counts are zero. The NPU must keep at most 15 keyframe
       fields waiting for their map and list, so that the next pass uses
       the last keyframe's loads.
   * - map or list whose first beat comes while its count is zero
     - The whole unit is taken up to its tlast and dropped, and error 4 or 6
       is set. Its count is judged on the edge of its first beat. It
       includes every keyframe field whose first beat was taken on an
       earlier edge, and not one whose first beat is taken on the same
       edge.
   * - map or list ending close to a field end
     - It counts for that field end when its tlast is taken by the edge
       that Field end gives, one edge before the end for a map and two for
       a list. If both counts then become zero, the field starts a pass.
   * - field end before a map or list with a non-zero count has counted
     - No pass. The field is accumulated.
   * - motion, map or list beat during a pass
     - Not taken from the second edge after the pass begins. mv_tready is low
       from the field end that starts the pass. feat_tready and det_tready fall
       one edge after the pass begins, so a map or list beat may still be taken
       up to the edge after the field end that starts the pass (edges 6 and 7
       after mv_tlast for a stored field of 4,080 beats or fewer), and none
       from the second edge after it. Such a beat can only belong to a map or
       list that is dropped, because both counts are zero at a pass start. All
       three stay low until the pass's last bin is written to the output
       buffer. mv_tready then rises, and feat_tready and det_tready rise two
       edges after the first edge on which the block takes a field's first beat
       or sees mv_tready high with mv_tvalid low. A field offered when
       mv_tready rises is therefore counted before any beat of a map or list.
   * - register write during a pass
     - Taken and answered at once. INTERVAL and INTRA_THRESHOLD take effect
       at the next field end, which comes after the pass. FEATURE_ORIGIN
       takes effect at the next pass.
   * - roi_tready low
     - The output buffer holds 64 words (one a bin or header). The sampler
       claims a word for each header and bin, and makes a feature read only
       while at least two words are unclaimed, so the pass pauses and no
       pooled result is lost. Motion, maps and lists wait for the pass.
   * - two triggers at once
     - Cannot happen. The intra trigger fires only during a pass and the
       others only at a field end, and the repeat needs an outstanding
       request while the start and the interval need none. CAUSE still has
       one bit a cause, and would show every cause of one pulse.
   * - any trigger while a request is outstanding
     - No pulse, except the repeat, which fires when INTERVAL fields have
       ended since the last pulse and no keyframe field has arrived.
   * - error event and ERROR clear of the same bit on one clk_core edge
     - The bit stays set.
   * - detection list with more than 256 loadable beats
     - The first 256 are loaded, the rest are dropped up to tlast, error 5.

Inference requests
------------------

infer_req is a one-cycle pulse on clk_core. A request is outstanding from
its pulse until the first beat of a keyframe field. The triggers are:

- start, when a non-keyframe field ends before any keyframe field has been
  seen since reset and no request is outstanding.
- interval, when a non-keyframe field ends, no request is outstanding,
  INTERVAL is not zero, and FIELDS (after this field) is at least INTERVAL.
- intra, when a pass finds a track with at least INTRA_THRESHOLD intra
  samples, INTRA_THRESHOLD is not zero, and no request is outstanding.
- repeat, when a field ends while a request is outstanding, INTERVAL is not
  zero, and INTERVAL fields have ended since the last pulse.

Reset
-----

rst_n is synchronized to clk_core by two flip-flops and then drives a
registered reset tree to every control register in both clock domains.
Datapath registers and the SRAMs are not reset. Both clocks must run
while rst_n is low. rst_n must stay low for at least 16 clk_core cycles,
which covers the synchronizer, the tree and two clk_cfg edges with every
clock gate open.

The block enters reset at most six clk_core edges after rst_n falls and
leaves it at most six clk_core edges after rst_n rises. From the edge at
which it enters reset until the edge at which it leaves it
mv_tready, det_tready, feat_tready, cfg_awready, cfg_wready, cfg_arready,
cfg_bvalid, cfg_rvalid, roi_tvalid and infer_req are low. A transfer that
was under way is cut. The stream partner realigns on its own tlast: beats
that arrive after reset and before the next tlast are taken as a unit of
their own (a field, map or list) and judged as such. The ROI packet that
was leaving is cut, so the NPU must drop a packet that a reset interrupts.

Every ready (mv_tready, det_tready, feat_tready, cfg_awready, cfg_wready
and cfg_arready) rises no later than the sixth clk_core edge after rst_n
rises. The AXI4-Lite readies rise on a clk_cfg edge.

After reset every count and flag of STATUS is zero, the settings hold
their reset values and the track count is zero, so no pass runs until a
keyframe field and its map and list have arrived again.

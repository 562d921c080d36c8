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

- A keyframe field restarts the displacement store: its words are written as
  zero, without a read, whatever the vectors say.
- Every other field adds its vectors into the store. An intra macroblock
  keeps its displacement and counts one more intra field.
- Each keyframe field opens an epoch. On its first beat it adds one to the
  count of pending feature maps and one to the count of pending detection
  lists (each saturates at 15). Each complete map or list takes one off its
  own count.
- A map or list whose first beat comes while its count is zero is taken and
  dropped with a sticky error, so the NPU never stalls.
- Before the first keyframe field after reset, fields are taken and dropped.
- The end of a later non-keyframe field starts a pass when both counts are
  zero and the track count is not zero. A pass takes tracks 0 to count-1
  through box propagation and ROI align. During a pass mv_tready,
  feat_tready and det_tready are low, because the pass reads all three
  stores.
- A field ends on the edge at which its last write into the displacement
  store is made.

Framing errors
~~~~~~~~~~~~~~

Every input stream realigns on its tlast, so the beat after a tlast always
starts a new field, map or list.

- A tlast before beat 4,079 of a field ends it at once (error 0). The rest of
  a normal field counts as zero motion. The rest of a keyframe field is still
  written as zero before the next field is taken.
- A field or map without tlast on beat 4,079 keeps its first 4,080 beats,
  drops the rest up to its tlast (error 1 or 3), and ends at the tlast.
- A tlast before beat 4,079 of a map ends it at once (error 2). A short map is
  not counted as loaded: its count stays, although its beats were written.
- A list with more than 256 loadable beats keeps the first 256 (error 5).

Motion accumulation
-------------------

The displacement store holds one 39-bit word per macroblock,
``{intra_count[6:0], dy[15:0], dx[15:0]}``, with dx and dy signed quarter
pel. Macroblock m is word m div 4 of bank m mod 4, in four 2048x39 SRAMs.
Words 8,160 to 8,191 are never read or written.

For each macroblock of a non-keyframe field, with vector (vx, vy):

- intra set: dx and dy stay, ``intra_count = min(intra_count + 1, 127)``;
- otherwise: ``dx = clamp(dx + vx, -32768, 32767)``, dy likewise, and the
  intra count stays.

A keyframe field writes every word as zero.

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

Feature position, in 1/256 of a feature cell, centred on the cells:
``fx = (xs - 256) >> 1`` and ``fy = (ys - 256) >> 1``, shifts being
arithmetic (floor). Then

- fx < 0: x0 = 0, ax = 0;
- fx >= 15104 (59 * 256): x0 = 58, ax = 256;
- otherwise x0 = fx >> 8, ax = fx & 255;

and y0, ay likewise with 8448 (33 * 256) and 32. So x0 is in 0..58 and y0 in
0..32, the fractions are u1.8 (0 to 256) and the four neighbours always lie
in four different banks.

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

Lanes and groups
~~~~~~~~~~~~~~~~

LANES (4, 8 or 16; 16 as built) lanes each take one channel at a time. The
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

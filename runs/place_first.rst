First placements and the track table
====================================

The first full placements used the upright motion column
(runs/turned_macro_trial.rst), the feature row of mirrored bank pairs, and
the track table at the bottom of the east column, as the plan had it. No scan
and no lane slices yet. Timing is at SS with ideal clocks, 20 ps of setup
uncertainty and the 5% derates, from the flow's report after detailed
placement. Four threads throughout.

Runs
----

=================================== ========= =========== =======
run                                 WNS (ps)  TNS (ps)    util
=================================== ========= =========== =======
P1, RTL before the first fixes      -323      not kept    40%
P2, RTL 7bc6639, table east         -37.87    -596.28     40.3%
P3, RTL 7bc6639, table west         -14.55    -49         40%
=================================== ========= =========== =======

P1 missed at the track count and in box_prop. After the RTL fixes of
runs/synth_first.rst, P2 was left with these paths::

    -37.9 ps  u_roi_sampler queue_read -> reserved (logic depth and buffering)
    -31.6 ps  u_roi_sampler align_y_offset -> position_y
    -28.0 ps  u_feature_store.error_map_unexpected -> u_scheduler.errors[4]

The last one is almost all wire: the scheduler sits in the west strip and the
feature store in the middle of the row, and the table at the east end pulled
box_prop and the scheduler across 550 um. The three paths were then fixed in
the RTL (92f5813): the sampler's credit check no longer waits on the point
queue's head entry, and the displacement into the feature position and the
error pulses into the scheduler each pass a local register first.

Decision
--------

P3 moved only the track table, to the south band between the motion column
and the feature row, with the det\_ pins below it. Everything else, the
netlist included, was the same, and TNS fell from -596 ps to -49 ps. The
table stays there (doc/specification.rst, Floorplan, and review row R15).

Not kept: the layout pictures of P1 to P3, whose build folder was reused.
The picture of the later runs is in place_scan.rst.

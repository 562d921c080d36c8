First full synthesis
====================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
LANES = 16, LVT and RVT cells, every register kept by name and clock gates
inferred from the register enables. The command lines are in tools/synth.mk
and tools/synth.tcl.

Size and LANES
--------------

==================== ======== ==========
cells                count    area (um2)
==================== ======== ==========
flip-flops           10,280   2,998
clock gates          1,572    413
logic                21,041   2,930
inverters            7,495    331
buffers and ties     17       1
standard cells       40,405   6,672
SRAM macros          14       38,324
==================== ======== ==========

The plan expected about 78,000 placed cells and 12,000 um2 of standard
cells at LANES = 16. LANES = 8 gave 29,676 cells and LANES = 4 gave 24,579
(both on the RTL of the same hour), so 16, the largest legal value, is the
nearest to the plan and is kept. The planned size is corrected to the
measured one rather than padded, and the die is set by the SRAMs anyway
(runs/turned_macro_trial.rst). No SLVT cell was used.

Timing
------

Synthesis's own timer (ideal clocks, no wires) showed two groups of misses,
both fixed in the RTL before the first placement:

- ``u_roi_out.words_stored``, -87 ps: the buffer write decode, roi_tready and
  the stored-word count in one cycle. Writes are now decoded a stage early and
  a read waits for an empty staging register.
- ``u_box_prop.not_greater_x``, -85 ps: the 16-way compare fed straight from
  the motion column's read register. Samples now pass a local register.

The equivalence check proved the netlist equal to the RTL (about 10 s).

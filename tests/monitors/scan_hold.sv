module scan_hold;

  // The testbench drives scan_en at random before a reset, which would shift
  // the stitched chains of a netlist. It is held low from time zero instead.
  initial force kingklip_roi_tb.scan_en = 1'b0;

endmodule

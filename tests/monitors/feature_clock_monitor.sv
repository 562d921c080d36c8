module feature_clock_monitor;

  // FEATURE STORE SIGNALS
  wire        clk          = kingklip_roi_tb.dut.u_feature_store.clk;
  wire        reset        = kingklip_roi_tb.dut.u_feature_store.reset;
  wire        read_valid   = kingklip_roi_tb.dut.u_feature_store.read_valid;
  wire [35:0] read_address = kingklip_roi_tb.dut.u_feature_store.read_address;
  wire        write_valid  = kingklip_roi_tb.dut.u_feature_store.write_valid;
  wire [1:0]  write_bank   = kingklip_roi_tb.dut.u_feature_store.write_bank;
  wire [8:0]  write_index  = kingklip_roi_tb.dut.u_feature_store.write_index;
  wire [7:0]  macro_clk;                   // bank k, half h in bit 2k+h

  for (genvar k = 0; k < 4; k++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign macro_clk[2*k + h] = kingklip_roi_tb.dut.u_feature_store.g_bank[k].g_half[h].u_sram.sram_clk;
    end
  end

  // COUNTS
  longint cycle;
  longint edges [8];
  longint accesses [8];                    // reads that need the macro
  longint writes [8];
  longint repeats [8];                     // reads served from the held word
  longint first_mismatch [8];
  longint unknowns;
  bit     armed;
  bit     reset_seen;
  bit     reset_delayed;

  // HELD WORDS
  bit         stale [8];                   // written or reset since its last access
  bit         have_previous [4];
  logic [8:0] previous [4];                // {half, address} of the bank's last read

  for (genvar m = 0; m < 8; m++) begin : g_edges
    always @(posedge macro_clk[m]) begin
      if (armed) begin
        edges[m]++;
        if (macro_clk[m] !== 1'b1)
          unknowns++;
      end
    end
  end

  // Signals are taken as they stand before the edge. The store registers its
  // reset once, so a reset makes the held words stale from the edge after
  // the reset input is first seen high.
  always @(posedge clk) begin
    int         write_macro;
    logic [8:0] word;
    int         macro;

    cycle++;
    if (armed) begin
      if ($isunknown({read_valid, write_valid}) || (write_valid && $isunknown({write_bank, write_index}))
          || (read_valid && $isunknown(read_address)))
        unknowns++;

      write_macro = -1;
      if (write_valid === 1'b1) begin
        write_macro = 2*write_bank + write_index[8];
        writes[write_macro]++;
      end

      if (read_valid === 1'b1) begin
        for (int k = 0; k < 4; k++) begin
          word = read_address[9*k +: 9];
          macro = 2*k + word[8];
          if (!have_previous[k] || word != previous[k] || stale[macro]) begin
            accesses[macro]++;
            stale[macro] = 1'b0;
          end else begin
            repeats[macro]++;
          end
          previous[k] = word;
          have_previous[k] = 1'b1;
        end
      end

      if (write_macro >= 0)
        stale[write_macro] = 1'b1;
      if (reset_delayed) begin
        for (int m = 0; m < 8; m++)
          stale[m] = 1'b1;
        for (int k = 0; k < 4; k++)
          have_previous[k] = 1'b0;
      end
    end
    reset_delayed = reset === 1'b1;
  end

  // Counting starts at the end of the first reset, because before it the
  // enables of the macro clock gates are unknown.
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(macro_clk))
        unknowns++;
      for (int m = 0; m < 8; m++)
        if (first_mismatch[m] < 0 && edges[m] != accesses[m] + writes[m])
          first_mismatch[m] = cycle;
    end else if (reset_seen && reset === 1'b0) begin
      armed = 1'b1;
      for (int m = 0; m < 8; m++) begin
        stale[m] = 1'b1;
        first_mismatch[m] = -1;
      end
    end
    if (reset === 1'b1)
      reset_seen = 1'b1;
  end

  // REPORT
  final begin
    longint reads;
    longint served;
    bit     failed;

    reads = 0;
    served = 0;
    for (int m = 0; m < 8; m++) begin
      $display("MONITOR bank %0d half %0d: %0d clock edges, %0d reads with access, %0d writes, %0d repeats",
               m / 2, m % 2, edges[m], accesses[m], writes[m], repeats[m]);
      reads += accesses[m] + repeats[m];
      served += repeats[m];
    end
    $display("MONITOR %0d of %0d feature reads served from the held word", served, reads);

    failed = 1'b0;
    if (!armed) begin
      $display("MONITOR FAIL no end of a feature store reset was seen");
      failed = 1'b1;
    end else if (reads == 0) begin
      $display("MONITOR FAIL no feature reads were seen");
      failed = 1'b1;
    end
    if (unknowns != 0) begin
      $display("MONITOR FAIL %0d unknown samples of the read, write or macro clock signals", unknowns);
      failed = 1'b1;
    end
    for (int m = 0; m < 8; m++) begin
      if (edges[m] != accesses[m] + writes[m]) begin
        $display("MONITOR FAIL bank %0d half %0d: %0d clock edges for %0d accesses and writes, first apart at cycle %0d",
                 m / 2, m % 2, edges[m], accesses[m] + writes[m], first_mismatch[m]);
        failed = 1'b1;
      end
    end

    if (failed)
      $fatal(1, "feature macro clocks differ from the accesses needed");
    $display("MONITOR PASS");
  end

endmodule
